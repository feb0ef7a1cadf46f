# REPAIR SETTINGS OF THE ROUTER
# The router keeps these in the design, so every later stage and the ECO use them. The top's cells take a
# fifth of its core, so area is worth little against the slack of the 700 um departure paths, whose repair
# otherwise stops at chains of repeaters 20 to 40 um apart (RSZ-9933). Long late nets may take tracks of
# twice the width on M4 to M7.
set_opt_config -area_per_period 20 -wide_late_nets 2

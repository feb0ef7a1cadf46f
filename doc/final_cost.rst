What the final revision costs
=============================

The final revision adds ECN marking and probabilistic early drop to the partition: 24 configuration
registers, a 16-bit LFSR that moves 16 steps a cycle, and two bounds formed in P2 and compared in P3 beside the
dynamic-threshold limit. It is built in the base's outlines, with its pins, macro placements, grid and flow
scripts, and the DEF comparison script shows that both levels match the base there (own check
``compare-def`` on the routed layouts). The top changes only in its ID register.

The table compares the two revisions, each figure from the run named in its column. Sign-off figures are
extracted at SS (setup) and FF (hold); synthesis counts exclude buffers and ties.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - change
   * - partition cells after synthesis
     - 19,959 (s05)
     - 22,226 (s07)
     - +2,267 (+11.4%)
   * - partition registers after synthesis
     - 4,105
     - 4,597
     - +492 (+12.0%)
   * - partition utilization (cells with taps, and macros, over the core)
     - 48.2% (own check, s05 layout)
     - 51.5% (own check, s07 layout)
     - +3.3 points; the outline was sized for 52%
   * - partition setup slack, SS
     - +53.4 ps (s05)
     - +61.0 ps (s07)
     -
   * - partition hold slack, FF
     - +6.6 ps (s05)
     - +8.9 ps (s07)
     -
   * - partition power on the workload
     - 41.98 mW (s05)
     - 38.83 mW (s07)
     -
   * - partition IR drop, VDD and VSS
     - 0.38% and 0.48% (s05)
     - 0.35% and 0.42% (s07)
     -
   * - top cells of its own after synthesis
     - 26,437 (s06)
     - 26,728 (s08)
     -
   * - top setup slack, SS
     - +40.5 ps (s06)
     - +12.3 ps (s08)
     -
   * - top hold slack, FF
     - +10.1 ps (s06)
     - +7.0 ps (s08)
     -
   * - top power on the workload
     - 353.7 mW (s06)
     - 326.0 mW (s08)
     -
   * - top IR drop, VDD and VSS (sign-off)
     - 1.69% and 1.60% (s06)
     - 1.56% and 1.48% (s08)
     -

- Cells. The requirements expected about 8% more cells, mostly in the admission compare stage. The final
  synthesizes to 11.4% more. About half of the growth is the 360 flops of the ECN registers (three cells
  a bit with their enables and reset values), and the rest is the P1 select, the P2 bounds, the P3
  compares and the register read path. Area grows 6.5%, which is what sets the utilization.
- Timing. The P3 loop gains one compare in parallel with the limit compare and no stage, so the decision
  latency (6 cycles) and the occupancy lag (5 cycles) are those of the base, as the bench's latency runs
  show for both revisions. The partition's worst path stays a register-file read into the forwarding
  select.
- Power. Each revision's figure comes from its own workload run. The final's writes a marking profile
  for classes 0 and 1 first, so its traffic is not the base's cycle for cycle, and the two figures do not
  compare the same activity. We have not run the base's workload on the final netlist. The extra
  registers change state only on a register write.
- The top took a second round of its ECO on the final, where one departure word still missed setup after
  the first (run f04). Its setup margin at sign-off is the smaller of the two revisions' (+12.3 ps against
  +40.5 ps), on a departure word to pipe 7, the path that has set the top's margin since the first layouts;
  the final adds nothing to that path, so the difference is the spread of the top's repair.
- IR drop. The top's drop is lower in the final because its partitions' workload draws less (see Power).

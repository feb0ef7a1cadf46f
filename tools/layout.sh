#!/bin/sh
# Usage: tools/layout.sh CONFIG WORK STEP...
#        tools/layout.sh CONFIG WORK -script FILE
# Runs steps of the flow on laypnr and writes the last step's database as DEF beside it, or runs a script of
# one's own with the flow's variables. NETLIST, SDC and SCAN_SDC come from the environment.
set -e
config=$(realpath "$1")
work=$(realpath "$2")
shift 2

# The clock tree hooks build the trees themselves, so the flow's own call keeps them (-keep_tree).
flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$config" \
    WORK_HOME="$work" \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=8 \
    CTS_ARGS=-keep_tree \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
    SYNTH_NETLIST_FILES="$(realpath "$NETLIST")" \
    SDC_FILE="$(realpath "$SDC")" \
    SCAN_SDC_FILE="$(realpath "$SCAN_SDC")" \
    "$@"
}

if [ "$1" = "-script" ]; then
  flow vars > /dev/null
  objects=$(ls -d "$work"/objects/*/*/base)
  (
    . "$objects/vars.sh"
    export SCRIPTS_DIR="$FLOW_HOME/scripts"
    /usr/local/bin/laypnr -threads 8 -exit "$2"
  )
  exit
fi

last=$(eval echo \${$#})
flow $(for step in "$@"; do echo do-$step; done)

results=$(ls -d "$work"/results/*/*/base)
logs=$(ls -d "$work"/logs/*/*/base)
case $last in
  1_*|*.sdc|6_report|gds) ;;
  *) ODB=$results/$last.odb DEF=$results/$last.def /usr/local/bin/laypnr -exit "$(dirname "$0")/write_def.tcl" > "$logs/$last.def.log" 2>&1 ;;
esac

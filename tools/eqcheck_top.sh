#!/bin/sh
# Usage: tools/eqcheck_top.sh [--remove-port PORT]... FOLDER TOP NETLIST STAGES VIEWS RTL...
set -e
removed=
while [ "$1" = --remove-port ]; do
  removed="$removed $2"
  shift 2
done
if [ $# -lt 6 ]; then
  echo "usage: $0 [--remove-port PORT]... FOLDER TOP NETLIST STAGES VIEWS RTL..." >&2
  exit 2
fi
folder=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
views=$(for view in $5; do case $view in *.lib) realpath "$view" ;; esac; done)
job=$(realpath "$(dirname "$0")/eqcheck_top_job.yaml")
shift 5
rtl=$(for file in "$@"; do realpath "$file"; done)
[ -n "$views" ] || { echo "$0: no Liberty view of a block" >&2; exit 2; }
[ -f "$stages/ladder.txt" ] || { echo "$0: $stages holds no synthesis stages" >&2; exit 2; }

# LIBRARIES
. "$(dirname "$0")/eqcheck_liberty.sh"
for lib in $liberty; do
  [ -f "$lib" ] || { echo "$0: no library $lib" >&2; exit 2; }
done

# INPUTS
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the inputs go one folder below.
# The blocks' views are copied there too, so that the folder holds everything the job reads.
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"
blocks=
for view in $views; do
  cp "$view" in/
  blocks="$blocks in/$(basename "$view")"
done
cp -r "$stages" in/stages

# REFERENCE
# A block without RTL here is read from its view, and so stays a box whose pins are compared.
if ! gatesyn ref --top "$top" $(for lib in $liberty $blocks; do echo --lib $lib; done) \
     $(for port in $removed; do echo --remove-port $port; done) \
     -o in/reference.v --findings in/findings.txt $rtl > reference.log 2>&1; then
  echo "FAIL  equivalence of $top: no reference; see $folder/reference.log" | tee summary.txt
  exit 1
fi

# NETLISTS
# strip_ports SOURCE TARGET: a copy of a netlist without the removed ports
strip_ports() {
  python3 - "$1" "$2" "$top" $removed <<'SCRIPT'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
for name in sys.argv[4:]:
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("no module %s in %s" % (top, source))
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit("no port %s on %s in %s" % (name, top, source))
    kept = ", ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(name), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("no output %s in %s" % (name, source))
open(target, "w").write(text)
SCRIPT
}
strip_ports "$netlist" in/netlist.v || { echo "FAIL  equivalence of $top: no netlist to compare" | tee summary.txt; exit 1; }

# A layout's netlist is paired register by register with the synthesized netlist beside the stages, whose own
# strict run against the RTL is the synthesized top's check. Paired with the RTL directly, the layout's flops,
# which show their state at QN, left the reset registers of one pipe with no polarity that the prover would
# choose, and every register behind them unpaired.
synthesized=$(realpath -m "$stages/../$top.v")
paired=reference
if [ "$netlist" != "$synthesized" ]; then
  [ -f "$synthesized" ] || { echo "FAIL  equivalence of $top: no synthesized netlist $synthesized" | tee summary.txt; exit 1; }
  strip_ports "$synthesized" in/synthesized.v || { echo "FAIL  equivalence of $top: no synthesized netlist to pair with" | tee summary.txt; exit 1; }
  paired=synthesized
fi

# JOBS
# The replace run proves the outputs and the blocks' pins with registers free, as for the partition. The
# strict run pairs every register one to one and proves its next state, which covers the adder trees of the
# credit tracker that a random-cycle comparison leaves undecided. The flops show their state at QN, so
# strict pairing with the RTL allows either polarity, which eqcheck takes only with plain clocks and resets.
# A layout's netlist and the synthesized one use the same flops, and are paired with the same polarity.
quoted=$(for lib in $liberty $blocks; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$quoted|" "$job" > common.yaml
{ cat common.yaml; printf 'mode: replace\nreport_json: report.json\nlog_file: eqcheck.log\n'; } > job.yaml
if [ $paired = synthesized ]; then
  sed -e "s|'in/reference.v', 'in/reference.v.boxes'|'in/synthesized.v', 'in/reference.v.boxes'|" -e '/^hints:/d' common.yaml
  printf 'mode: strict\nregisters: paired\npolarity: same\ncontrols: plain\n'
  strict_name=strict-to-synthesis
else
  cat common.yaml
  printf 'mode: strict\nregisters: paired\npolarity: either\ncontrols: plain\n'
  strict_name=strict
fi > strict_job.yaml
printf 'report_json: strict_report.json\nlog_file: strict_eqcheck.log\n' >> strict_job.yaml
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
strict=0
eqcheck --config strict_job.yaml > strict_run.log 2>&1 || strict=$?

# SUMMARY
# For each run the verdict line of its log, and from its report the compare points, the open ones and the
# reasons. Only a run that exits 0 with every compare point proven passes.
summary=0
python3 - "$top" replace "$status" run.log report.json $strict_name "$strict" strict_run.log strict_report.json \
  > summary.txt <<'SCRIPT' || summary=$?
import json
import sys

top = sys.argv[1]
runs = sys.argv[2:]
failed = False
for at in range(0, len(runs), 4):
    name, status, log, path = runs[at], int(runs[at + 1]), runs[at + 2], runs[at + 3]
    try:
        lines = [line for line in open(log) if "Verdict:" in line]
    except OSError:
        lines = []
    verdict = lines[-1].split("Verdict:", 1)[1].strip() if lines else "no verdict in " + log
    try:
        report = json.load(open(path))
        compared = report["comparison"]["compare_points_compared"]
        comparable = report["comparison"]["compare_points_comparable"]
        counted = report["counted"]
        stores = counted["stores"]
        diagnosis = report.get("diagnosis") or {}
        open_points = diagnosis.get("open", [])
        failing = diagnosis.get("failing", [])
        undecided = diagnosis.get("undecided", len(open_points))
        passed = (status == 0 and report["exit_code"] == 0 and report["verdict"] == "EQUIVALENT"
                  and compared == comparable and not open_points and not failing and not undecided)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print("FAIL  %s equivalence of %s: exit %d, and %s cannot be read (%s)" % (name, top, status, path, error))
        print("      " + verdict)
        failed = True
        continue
    if passed:
        print("PASS  %s equivalence of %s: exit 0, %d of %d compare points proven (%d outputs, %d pins of boxes),"
              " %d registers in the %s and %d in the netlist"
              % (name, top, compared, comparable, counted["outputs_compared"], counted["box_pins_compared"],
                 stores[0], "synthesized netlist" if name == "strict-to-synthesis" else "RTL", stores[1]))
    else:
        print("FAIL  %s equivalence of %s: exit %d, %s; no compare point counts as proven, %d undecided"
              % (name, top, status, report["verdict"], undecided))
        failed = True
    print("      " + verdict)
    if not passed and report.get("why"):
        print("      " + report["why"])
    for point in open_points:
        print("      open: %s (%s gates over %s inputs and registers): %s"
              % (point["point"], point.get("gates"), point.get("leaves"), point.get("reason")))
    # Under a verdict other than NOT-EQUIVALENT these points are only suspects that were not decided.
    word = "differs" if report["verdict"] == "NOT-EQUIVALENT" else "not decided, may differ"
    for point in failing:
        print("      %s: %s, in the netlist %s" % (word, point.get("golden"), point.get("candidate")))
sys.exit(1 if failed else 0)
SCRIPT
cat summary.txt
exit $summary

#!/bin/sh
# Usage: tools/eqcheck.sh FOLDER TOP NETLIST STAGES RTL...
set -e
folder=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
job=$(realpath "$(dirname "$0")/eqcheck_job.yaml")
shift 4
rtl=$(for file in "$@"; do realpath "$file"; done)

# LIBRARIES
. "$(dirname "$0")/eqcheck_liberty.sh"

# REFERENCE
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the inputs go one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"
gatesyn ref --top "$top" $(for lib in $liberty; do echo --lib $lib; done) --remove-port scan_out \
  -o in/reference.v --findings in/findings.txt $rtl > reference.log 2>&1
cp -r "$stages" in/stages

# NETLIST
# The RTL ties the scan outputs low and the layout drives them from the chains, so they leave the reference
# and a copy of the netlist. The job holds the scan enable low, and the scan inputs stay, so the proof
# also shows that they reach no mission logic.
python3 - "$netlist" in/netlist.v "$top" <<'SCRIPT'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in %s" % source)
open(target, "w").write(text)
SCRIPT

# JOB
quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$quoted|" "$job" > job.yaml
eqcheck --config job.yaml > run.log 2>&1

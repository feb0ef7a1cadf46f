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
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$libs/fakeregfile_128x64.lib
for flavour in LVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    liberty="$libs/asap7sc7p5t_$group $liberty"
  done
done

# REFERENCE
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the inputs go one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"
gatesyn ref --top "$top" $(for lib in $liberty; do echo --lib $lib; done) \
  -o in/reference.v --findings in/findings.txt $rtl > reference.log 2>&1
cp -r "$stages" in/stages

# NETLIST
# The flow added the scan ports, which the RTL lacks. A copy of the netlist ties the scan inputs low and
# keeps the scan outputs as wires; the job holds the scan enable low, so the mission logic is compared alone.
python3 - "$netlist" in/netlist.v "$top" <<'SCRIPT'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in ("scan_in", "scan_out"))
text = text[:header.start(1)] + kept + text[header.end(1):]

def tie_low(match):
    bus = match.group(1) or ""
    width = int(re.search(r"\d+", bus).group(0)) + 1 if bus else 1
    return "  wire %sscan_in;\n  assign scan_in = %d'b0;" % (bus, width)

text = re.sub(r"^\s*input\s+(\[\d+:\d+\]\s*)?scan_in\s*;", tie_low, text, flags=re.M)
text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"  wire \1scan_out;", text, flags=re.M)
open(target, "w").write(text)
SCRIPT

# JOB
quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$quoted|" "$job" > job.yaml
eqcheck --config job.yaml > run.log 2>&1

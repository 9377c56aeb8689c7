#!/bin/sh
# Equivalence of a netlist and the RTL
set -eu

# Read the arguments: WORK_DIR NETLIST STAGES_DIR TOP THREADS WALL_SECONDS LIBERTY.. -- RTL..

work=$1 netlist=$2 stages=$3 top=$4 threads=$5 wall=$6
shift 6
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift

# Run in the real folder with the inputs one level below, since the checker refuses links and inputs beside the job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/proof.json" "$work/proof.log"
mkdir -p "$work/in"

# Write the reference without the scan outputs
echo "eqcheck: writing the reference"
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Copy the netlist with the scan outputs taken off the top's ports
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
header_end = text.index(";", start.end())
header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[start.start():header_end])
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in " + source)
open(target, "w").write(text[:start.start()] + header + body)
PYTHON
cp -r "$(realpath "$stages")" "$work/in/stages"

# Let an x of the RTL take any value where the reference has one, as the findings list them
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
  echo "eqcheck: the RTL leaves the values above open, so an x of the reference may take any value"
  golden_x=dont_care
fi

# Fill in the job
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$quoted|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@GOLDEN_X@|$golden_x|" \
  "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"

# Prove; only exit 0 passes
echo "eqcheck: proving (at most $wall s)"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -eq 0 ]; then
  echo "eqcheck: PASS"
else
  echo "eqcheck: FAIL (exit $status, see $work/proof.log)"
fi
exit $status

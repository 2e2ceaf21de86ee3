#!/bin/bash
set -u

name=$1
instance=$2
port=$3
bit=$4
out=$5
expect=$6
shift 6
libraries=("$@")
label="survivor check $name ($instance $port[$bit])"

[ -f design.json ] || { echo "$label: FAIL, design.json is missing"; exit 1; }
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "$label: FAIL, $library is missing"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")

# The chip's own assertions are not logic and are left out.
{
  for library in "${libraries[@]}"; do
    echo "read_liberty -lib $library"
  done
  echo "read_slang --top $top --ignore-assertions $files"
  echo "proc"
  echo "flatten"
  echo "chformal -remove"
  echo "techmap"
  echo "opt_clean -purge"
  echo "write_json $out/flat.json"
} > "$out/flatten.ys"

if ! yosys -q -l "$out/flatten.log" -s "$out/flatten.ys" > /dev/null 2>&1; then
  echo "$label: FAIL, the chip does not flatten, see $out/flatten.log"
  exit 1
fi

readers=$(python3 - "$out/flat.json" "$top" "$instance" "$port" "$bit" <<'PY'
import json
import sys

path, top, instance, port, bit = sys.argv[1:6]
module = json.load(open(path))["modules"][top]
cell = module["cells"].get(instance)
if cell is None:
    print(f"ERROR no cell {instance}")
    sys.exit(0)
if port not in cell["connections"]:
    print(f"ERROR {instance} has no port {port} connected")
    sys.exit(0)
net = cell["connections"][port][int(bit)]
if not isinstance(net, int):
    print(f"ERROR {instance} {port}[{bit}] is tied to {net}")
    sys.exit(0)

found = []
for other_name, other in module["cells"].items():
    directions = other.get("port_directions", {})
    for other_port, bits in other["connections"].items():
        if net in bits and directions.get(other_port, "input") != "output":
            found.append(f"{other_name}.{other_port}")
for port_name, top_port in module["ports"].items():
    if top_port["direction"] != "input" and net in top_port["bits"]:
        found.append(f"port {port_name}")
print(" ".join(found))
PY
)
status=$?
[ $status -eq 0 ] || { echo "$label: FAIL, the reader search stopped with status $status"; exit 1; }

case $readers in
  ERROR*)
    echo "$label: FAIL, ${readers#ERROR }"
    exit 1 ;;
esac

case $expect:$readers in
  unread:)
    echo "$label: pass, no cell or output reads it" ;;
  read:?*)
    echo "$label: read as it must be, by $(echo "$readers" | cut -d' ' -f1-3)" ;;
  *)
    echo "$label: FAIL, readers '${readers}' where $expect was expected"
    exit 1 ;;
esac

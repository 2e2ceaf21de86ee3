#!/bin/bash
set -u

name=$1
module=$2
patch=$3
out=$4
expect=$5
submodules=()
[ -n "${6:-}" ] && IFS=, read -r -a submodules <<< "$6"
sby=${SBY:-sby}
# With fail, the invariants are left out and only a counterexample at an
# output passes.
mode=prove
defines=
if [ "$expect" = fail ]; then
  mode=bmc
  defines="-D SURVIVOR_OUTPUTS_ONLY"
fi
depth=${SURVIVOR_PROOF_DEPTH:-24}
time_limit=${SURVIVOR_PROOF_TIME_LIMIT:-900}
label="survivor proof $name ($(basename "$patch"))"

submodule_sources=()
for submodule in ${submodules[@]+"${submodules[@]}"}; do
  submodule_sources+=("rtl/$submodule.sv")
done
for file in rtl/granite_pkg.sv rtl/clock_gate.sv ${submodule_sources[@]+"${submodule_sources[@]}"} "rtl/$module.sv" \
    tests/survivor_clock_gate_model.sv "tests/survivor_proof_$name.sv" "$patch"; do
  [ -f "$file" ] || { echo "$label: FAIL, $file is missing"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/"
if ! patch --batch --forward --quiet -p1 -d "$out/copy" -i "$(realpath "$patch")"; then
  echo "$label: FAIL, the patch does not apply"
  exit 1
fi
if cmp -s "rtl/$module.sv" "$out/copy/rtl/$module.sv"; then
  echo "$label: FAIL, the patch leaves $module unchanged"
  exit 1
fi

# The module's own concurrent assertions check the module in simulation, not
# the equality, and the formal reader lacks some of their functions, so both
# copies leave them out alike.
strip_assertions() {
  python3 -c '
import sys
text = open(sys.argv[1]).read()
while "assert property" in text:
    start = text.index("assert property")
    end = text.index("(", start)
    depth = 0
    for end in range(end, len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            break
    end = text.index(";", end)
    text = text[:start] + text[end + 1:]
sys.stdout.write(text)
' "$1"
}
strip_assertions "rtl/$module.sv" > "$out/$module.sv"
submodule_files=""
submodule_paths=""
for submodule in ${submodules[@]+"${submodules[@]}"}; do
  cp "rtl/$submodule.sv" "$out/$submodule.sv"
  submodule_files="$submodule_files $submodule.sv"
  submodule_paths="$submodule_paths
$(realpath "$out/$submodule.sv")"
done
strip_assertions "$out/copy/rtl/$module.sv" | sed "s/^module $module\b/module ${module}_mutant/" > "$out/${module}_mutant.sv"

cat > "$out/proof.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang $defines --top survivor_proof_$name granite_pkg.sv survivor_clock_gate_model.sv clock_gate.sv$submodule_files $module.sv ${module}_mutant.sv survivor_proof_$name.sv
prep -top survivor_proof_$name

[files]
$(realpath rtl/granite_pkg.sv)
$(realpath tests/survivor_clock_gate_model.sv)
$(realpath rtl/clock_gate.sv)$(echo -e "$submodule_paths")
$(realpath "$out/$module.sv")
$(realpath "$out/${module}_mutant.sv")
$(realpath tests/survivor_proof_$name.sv)
SBY

start=$(date +%s)
(cd "$out" && timeout "$time_limit" "$sby" -f proof.sby > proof.log 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(cat "$out/proof/status" 2>/dev/null | awk '{print $1}')
status=${status:-NONE}

# Only a proof by induction passes, and only a counterexample fails as asked.
# An undecided or broken run never does.
case $expect:$status in
  pass:PASS)
    echo "$label: pass, every output equal, proved by k-induction ($seconds s)" ;;
  fail:FAIL)
    echo "$label: fails as it must: $(grep -m1 'failed assertion' "$out/proof.log" | sed 's/.*summary: *//') ($seconds s)" ;;
  *)
    echo "$label: FAIL, result $status where $expect was expected, see $out/proof.log"
    exit 1 ;;
esac

#!/usr/bin/env bash
# Mutant equivalence proof

set -u -o pipefail

name=$1
patch_file=$2
work=$3
limit=${PROOF_SECONDS:-600}
seq=${PROOF_SEQ:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$root/scripts/proof
yosys=${YOSYS:-yosys}

fail() {
  echo "proof $name: FAIL ($1)"
  exit 1
}

# Copy the RTL and plant the mutant
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r "$root/rtl" "$work/gold/"
cp -r "$root/rtl" "$work/gate/"
patch -s -p1 -d "$work/gate" < "$patch_file" || fail "patch $patch_file does not apply"
if diff -q -r "$work/gold/rtl" "$work/gate/rtl" > /dev/null; then
  fail "patch $patch_file changes nothing"
fi
echo "proof $name: mutant planted from $(realpath --relative-to="$root" "$patch_file")"

# Elaborate both copies
export RTL_FILES
RTL_FILES=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "no file list in design.json"
for side in gold gate; do
  RTL_DIR=$work/$side/rtl OUTPUT=$work/$side.raw.il \
    "$yosys" -q -l "$work/$side.log" -c "$script_dir/elaborate.tcl" > /dev/null 2>&1 \
    || fail "elaboration of the $side copy, see $work/$side.log"
  python3 "$script_dir/clock_enables.py" "$work/$side.raw.il" "$work/$side.il" \
    | sed "s/^/proof $name: $side: /" || fail "clock enables of the $side copy"
done

# Take the interface rule that the proof rests on, if the mutant has one
# PROOF_RULE=none leaves it out, to show that the proof needs it.
rule=${patch_file%.patch}.rule.il
if [ "${PROOF_RULE:-}" = none ]; then
  echo "proof $name: without an interface rule"
  rule=
elif [ -f "$rule" ]; then
  echo "proof $name: under the interface rule in $(realpath --relative-to="$root" "$rule")"
else
  rule=
fi

# Prove the invariant that the proof rests on, if the mutant has one
# The unchanged copy and the mutant each get their own form of it. With
# PROOF_INVARIANT=mutant, the unchanged copy's form is checked on the mutant
# instead, which must fail.
checker=
binding=
unpaired=
invariant_file=${patch_file%.patch}.invariant
if [ -f "$invariant_file" ]; then
  read -r invariant define < <(grep -v -e '^#' -e '^ *$' "$invariant_file")
  checker=$script_dir/$invariant.v
  binding=$script_dir/$invariant.il
  [ -f "$checker" ] && [ -f "$binding" ] || fail "no checker or binding for $invariant"
  if [ "${PROOF_INVARIANT:-}" = mutant ]; then
    checks="gate:"
  else
    checks="gold: gate:-D$define"
  fi
  for check in $checks; do
    side=${check%%:*}
    defines=${check#*:}
    form=unchanged
    [ -n "$defines" ] && form=mutant
    dir=$work/invariant_$side
    mkdir -p "$dir"
    echo "proof $name: proving $invariant ($form form) on the $side copy from reset, at most $limit s"
    WORK=$dir DESIGN=$work/$side.il BINDING=$binding CHECKER=$checker DEFINES=$defines \
      "$yosys" -q -l "$dir/model.log" -c "$script_dir/invariant.tcl" > /dev/null 2>&1 \
      || fail "invariant model of the $side copy, see $dir/model.log"
    cp "$script_dir/invariant.sby" "$dir/"
    start=$(date +%s)
    (cd "$dir" && timeout --signal=KILL "$limit" sby -f invariant.sby > sby.log 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 137 ]; then
      fail "$invariant undecided on the $side copy after $seconds s, the limit"
    fi
    if [ $status -eq 0 ] && grep -q "DONE (PASS" "$dir/sby.log"; then
      echo "proof $name: $invariant holds on the $side copy ($seconds s)"
    elif grep -q -E "DONE \((FAIL|UNKNOWN)" "$dir/sby.log" && grep -q "failed assertion" "$dir/sby.log"; then
      grep -E "summary: +(engine_0 .* returned|failed assertion)" "$dir/sby.log" | sed "s/^.*summary: */proof $name: /"
      fail "invariant $invariant not proved on the $side copy in $seconds s, see $dir/sby.log"
    else
      fail "the proof of $invariant on the $side copy stopped in $seconds s before its verdict, see $dir/sby.log"
    fi
  done
  if [ "${PROOF_INVARIANT:-}" = mutant ]; then
    echo "proof $name: PASS (the unchanged design's invariant holds on the mutant)"
    exit 0
  fi

  # List the mutant's registers that stay unpaired
  unpaired=${patch_file%.patch}.unpaired
  if [ -f "$unpaired" ]; then
    grep -v -e '^#' -e '^ *$' "$unpaired" | sed "s/^\([^:]*\): */proof $name: unpaired \1, because /"
  else
    unpaired=
  fi
fi

# Prove under a hard time limit
echo "proof $name: proving, at most $limit s"
start=$(date +%s)
RULE=$rule GOLD=$work/gold.il GATE=$work/gate.il SEQ=$seq PROOF_DIR=$work \
CHECKER=$checker BINDING=$binding UNPAIRED=$unpaired \
  timeout --signal=KILL "$limit" "$yosys" -l "$work/proof.log" -c "$script_dir/equivalence.tcl" > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 137 ]; then
  fail "undecided after $seconds s, the limit"
fi
if [ ! -s "$work/status.log" ]; then
  fail "the proof stopped in $seconds s before its last step (exit status $status), see $work/proof.log"
fi
summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$work/status.log") \
  || fail "no summary in $work/status.log"
echo "proof $name: ${summary## }"
if [ $status -ne 0 ] || ! echo "$summary" | grep -q " and 0 are unproven"; then
  grep -m 10 "Unproven \$equiv" "$work/status.log" | sed "s/^/proof $name: /"
  fail "not proved equivalent in $seconds s, see $work/status.log"
fi
echo "proof $name: PASS (equivalent in $seconds s)"

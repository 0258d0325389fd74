#!/bin/sh
# a picker mutant that no test can catch: bit 0 of the left input of the comparator feeding
# quad_best held at 1 changes the choice only between two equal sums. the same proof on the right
# input, which does change the value taken, must fail
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/picker_tie}
mkdir -p "$work"

# $1 is left or right, $2 the file to write
mutate() {
  case $1 in
    left) change='s/(pair_best\[2\*i+1\] > pair_best\[2\*i\])/({pair_best[2*i+1][10:1], 1'"'"'b1} > pair_best[2*i])/' ;;
    right) change='s/(pair_best\[2\*i+1\] > pair_best\[2\*i\])/(pair_best[2*i+1] > {pair_best[2*i][10:1], 1'"'"'b1})/' ;;
  esac
  sed -e 's/^module cdr_picker (/module cdr_picker_mutant (/' \
      -e "/quad_best\[i\] <=/$change" "$root/rtl/cdr_picker.sv" > "$2"
  if [ "$(grep -c "1'b1}" "$2")" != 1 ]; then
    echo "picker proof: the quad_best comparator was not found in rtl/cdr_picker.sv"
    exit 1
  fi
}

# $1 is left or right; the exit status is yosys's
prove() {
  mutate "$1" "$work/cdr_picker_$1.sv"
  yosys -q -l "$work/proof_$1.log" -p "
    read_slang $root/rtl/cdr_picker.sv
    read_slang $work/cdr_picker_$1.sv
    proc
    async2sync
    opt_clean
    equiv_make cdr_picker cdr_picker_mutant equiv
    hierarchy -top equiv
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert
  " > /dev/null 2>&1
}

status=0
if prove left; then
  echo "picker proof: left input bit 0 at 1 is equivalent"
else
  echo "picker proof: FAIL, left input bit 0 at 1 not proved equivalent (see $work/proof_left.log)"
  status=1
fi
if prove right; then
  echo "picker proof: FAIL, right input bit 0 at 1 proved equivalent, so the proof cannot fail"
  status=1
else
  echo "picker proof: right input bit 0 at 1 differs, as it must"
fi
exit $status

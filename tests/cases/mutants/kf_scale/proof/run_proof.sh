#!/bin/sh
# run_proof.sh [WORK]
set -u
proof=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$proof")
root=$(cd "$proof/../../../../.." && pwd)
work=${1:-$(mktemp -d)}/kf_scale
rm -rf "$work"
mkdir -p "$work"
result=PASS

# copy of the RTL with an optional patch
tree() {
  mkdir -p "$work/$1/rtl"
  for file in ksf_kf_pipe ksf_mul16 ksf_recip ksf_kf_norm ksf_kf_scale; do
    cp "$root/rtl/$file.v" "$work/$1/rtl/"
  done
  if [ -n "${2:-}" ]; then
    if ! patch -s -p1 -d "$work/$1" -i "$2"; then
      echo "$1: the patch does not apply"
      return 1
    fi
    if cmp -s "$root/rtl/ksf_kf_pipe.v" "$work/$1/rtl/ksf_kf_pipe.v" \
      && cmp -s "$root/rtl/ksf_kf_scale.v" "$work/$1/rtl/ksf_kf_scale.v"; then
      echo "$1: the patch changes nothing"
      return 1
    fi
  fi
  cp "$proof/kf_scale_bound.sv" "$proof/kf_scale_bound.sby" "$proof/clock_gate_box.v" "$proof/chi2_cone.ys" "$work/$1/"
  cp "$work/$1/rtl/"*.v "$work/$1/"
}

# bound TREE TASK EXPECTED: the sby status of one task against the one expected
bound() {
  (cd "$work/$1" && timeout 100 sby -f -d "sby_$2" kf_scale_bound.sby "$2" > "sby_$2.log" 2>&1)
  status=$(cut -d ' ' -f 1 "$work/$1/sby_$2/status" 2>/dev/null || echo ERROR)
  [ -n "$status" ] || status=ERROR
  if [ "$status" = "$3" ]; then
    echo "$1 $2: $status as expected"
  else
    echo "$1 $2: $status, expected $3 (see $work/$1/sby_$2.log)"
    result=FAIL
  fi
}

# bound of the chi-square shift, on the RTL at each MULTS and on the mutant
tree rtl || result=FAIL
bound rtl mults6 PASS
bound rtl mults8 PASS
bound rtl mults10 PASS
tree mutant "$case_dir/chi2_amount.patch" || result=FAIL
bound mutant mults6 PASS

# a pipe whose shift reaches -45 must be refused, in both checks
tree control "$proof/shift_constant.patch" || result=FAIL
bound control mults6 FAIL
bound control used6 FAIL

# what h3, s11_h3 and s12_accept reach through logic
{
  echo s11_h3 > "$work/h3_registers.expected"
  for slot in 0 1 2; do
    for view in 0 1; do
      for name in t_q c01_q c11_q x_q c00_q; do
        echo "g_slot[$slot].g_view[$view].$name"
      done
    done
    echo "g_slot[$slot].score_q"
  done
  echo rec_rest_q
  echo rec_x_q
  echo s12_accept
} | sort > "$work/used_registers.expected"
cone=PASS
if (cd "$work/rtl" && yosys -q -l cone.log -s chi2_cone.ys > /dev/null 2>&1); then
  for list in h3_registers used_registers; do
    sed 's#^[^/]*/##' "$work/rtl/$list.txt" | sort > "$work/$list.found"
    cmp -s "$work/$list.expected" "$work/$list.found" || cone=FAIL
  done
  for list in h3_gates h3_ports used_gates used_ports; do
    [ ! -s "$work/rtl/$list.txt" ] || cone=FAIL
  done
else
  cone=ERROR
fi
echo "rtl cone: $cone"
[ "$cone" = PASS ] || result=FAIL

echo "kf_scale proof: $result ($work)"
[ "$result" = PASS ]

#!/bin/sh
# run_proof.sh PATCH [WORK]
set -e
proof=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$proof/../../../../.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$1" .patch)
work=${2:-$(mktemp -d)}/$name
rm -rf "$work"
mkdir -p "$work/tree/rtl"

# release RTL and mutant, renamed
cp "$root/rtl/ksf_kf_pipe.v" "$work/tree/rtl/"
patch -s -p1 -d "$work/tree" -i "$patch_file"
if cmp -s "$root/rtl/ksf_kf_pipe.v" "$work/tree/rtl/ksf_kf_pipe.v"; then
  echo "$name: the patch changes nothing"
  exit 1
fi
sed 's/^module ksf_kf_pipe #(/module ksf_kf_pipe_gold #(/' "$root/rtl/ksf_kf_pipe.v" > "$work/gold.v"
sed 's/^module ksf_kf_pipe #(/module ksf_kf_pipe_gate #(/' "$work/tree/rtl/ksf_kf_pipe.v" > "$work/gate.v"
for file in ksf_mul16 ksf_recip ksf_kf_norm ksf_kf_scale; do
  cp "$root/rtl/$file.v" "$work/"
done
cp "$proof/kf_pipe_miter.sv" "$proof/kf_pipe_miter.sby" "$proof/clock_gate_box.v" "$work/"

# slot control, tags and ports of both copies by induction
cd "$work"
sby -f -d sby kf_pipe_miter.sby > sby.log 2>&1 || true
status=$(cat sby/status 2>/dev/null || echo "no status")

# the layer numbers reach the rest of each copy only through the signals
# that the induction holds equal
printf '%s\n' 'layer_q[10]' 'layer_q[11]' 'layer_q[12]' 'layer_q[1]' 'layer_q[2]' 'layer_q[3]' \
  'layer_q[4]' 'layer_q[5]' 'layer_q[6]' 'layer_q[7]' 'layer_q[8]' 'layer_q[9]' \
  next_layer_q rd_layer_q s0_layer | sort > registers.expected
printf '%s\n' rd_layer rd_next_layer | sort > ports.expected
cone=PASS
for copy in gold gate; do
  mkdir -p "cone_$copy"
  cp "$copy.v" "cone_$copy/design.v"
  cp ksf_mul16.v ksf_recip.v ksf_kf_norm.v ksf_kf_scale.v clock_gate_box.v "$proof/layer_cone.ys" "cone_$copy/"
  if (cd "cone_$copy" && yosys -q -l cone.log -s layer_cone.ys > /dev/null 2>&1); then
    sed 's#^[^/]*/##' "cone_$copy/registers.txt" | sort > "cone_$copy/registers.found"
    sed 's#^[^/]*/##' "cone_$copy/ports.txt" | sort > "cone_$copy/ports.found"
    cmp -s registers.expected "cone_$copy/registers.found" || cone=FAIL
    cmp -s ports.expected "cone_$copy/ports.found" || cone=FAIL
  else
    cone=ERROR
  fi
done

echo "$name: induction $status, layer cone $cone ($work)"
case "$status" in
  PASS*) [ "$cone" = PASS ] ;;
  *) exit 1 ;;
esac

#!/bin/bash
# ===========================================================================
# run.sh   Unit benches of the register transfers and the slice buffer
# ===========================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/unit
threads=${THREADS:-4}
mkdir -p "$work"

passed=0
failed=0

# name, top module, says on success, sources
bench() {
  local name=$1 top=$2 says=$3
  shift 3
  local log=$work/$name.log
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$work/$name" "$@" > "$work/$name.build.log" 2>&1; then
    echo "FAIL  $name: build failed, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$work/$name/V$top" +trials=300 +seed=1 > "$log" 2>&1
  if grep -q "^$says PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, last lines of $log:"
    tail -n 8 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

bench transfer_stop transfer_stop_tb DR23 tb/unit/transfer_stop_tb.sv \
  rtl/ahb_regs.v rtl/reg_transfer.v rtl/regs_adc.v rtl/regs_dmd.v rtl/sync_bits.v
bench slice_clear slice_clear_tb DR24 tb/unit/slice_clear_tb.sv \
  rtl/slice_buffer.v rtl/gray_pointer.v rtl/sync_bits.v rtl/rf_128x64.v tb/models/fakeregfile_128x64.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
set -e
name=$1
seed=${2:-1}
shift 2 || shift $#
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/$name

sources="kbd_pkg kbd_reset_sync kbd_bit_sync kbd_clock_gate kbd_sram_256x128 kbd_sram_256x64
  kbd_sram_256x32 kbd_ingress_fifo kbd_parser kbd_staging kbd_context_store kbd_clock_ctrl"
files=""
for module in $sources; do
  if [ -f "$root/rtl/$module.sv" ]; then
    files="$files $root/rtl/$module.sv"
  fi
done

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 2 --assert \
  --x-initial unique --x-assign unique \
  -Mdir "$build" --top-module "tb_$name" -o "tb_$name" \
  $files "$root"/tests/models/*.sv "$root/tests/unit/tb_$name.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/tb_$name" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@"

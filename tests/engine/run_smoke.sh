#!/bin/sh
# Build and run the engine smoke bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine_rtl/smoke
seed=${1:-1}

mkdir -p "$out"
cd "$root"

echo "building the engine smoke bench in $out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pf_engine_smoke_tb --Mdir "$out/obj" \
  rtl/lib/pf_pkg.sv \
  rtl/lib/pf_sram_256x64.sv rtl/lib/pf_sram_256x32.sv rtl/lib/pf_sram_64x21.sv \
  rtl/lib/pf_rf_64x64.sv rtl/lib/pf_clock_gate.sv \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x21.sv \
  rtl/models/fakeregfile_64x64.sv \
  rtl/engine/pf_eng_ctx.sv rtl/engine/pf_eng_payload.sv rtl/engine/pf_eng_issue.sv \
  rtl/engine/pf_eng_walk.sv rtl/engine/pf_eng_match.sv rtl/engine/pf_eng_table.sv \
  rtl/engine/pf_engine.sv \
  tests/engine/icg_model.sv tests/engine/pf_engine_smoke_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running with seed $seed"
"$out/obj/Vpf_engine_smoke_tb" +seed="$seed" | tee "$out/run_$seed.log"
grep -q "^BENCH PASS$" "$out/run_$seed.log" && ! grep -q "BENCH FAIL" "$out/run_$seed.log"

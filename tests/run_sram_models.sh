#!/bin/sh
# SRAM model test
set -eu

# Take the models under test from the arguments
key_model=${1:-tb/models/fakeram_256x128.sv}
tag_model=${2:-tb/models/fakeram7_64x21.sv}
work=${BUILD_DIR:-build/periph}/sram_models

# Check the tools
command -v iverilog >/dev/null || { echo "run_sram_models: iverilog not found"; exit 2; }
command -v vvp >/dev/null || { echo "run_sram_models: vvp not found"; exit 2; }
mkdir -p "$work"

# Build and run
echo "run_sram_models: key model $key_model"
echo "run_sram_models: tag model $tag_model"
iverilog -g2012 -o "$work/sram_models.vvp" -s sram_models_tb \
  tb/models/kse_sram_fault_pkg.sv "$key_model" "$tag_model" tests/sram_models_tb.sv

echo "run_sram_models: simulating"
vvp -n "$work/sram_models.vvp" | tee "$work/sram_models.log"

if grep -q "^SRAM MODELS PASS" "$work/sram_models.log"; then
  echo "run_sram_models: PASS"
else
  echo "run_sram_models: FAIL"
  exit 1
fi

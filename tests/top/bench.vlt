`verilator_config
// The SDRAM model is written for both simulators and mixes integer and vector widths in its timing sums.
lint_off -rule WIDTHEXPAND -file "*/sim/sdram_model.sv"
lint_off -rule WIDTHTRUNC -file "*/sim/sdram_model.sv"

# ----------------------------------------------------------------------
# mk/unit_benches.mk
# Unit testbenches of single modules
# ----------------------------------------------------------------------

.PHONY: framing-register

UNIT_OUTPUT  := build/unit_benches
UNIT_THREADS := 4

# ----------------------------------------------------------------------
# Framing register
# ----------------------------------------------------------------------

# A clear and an error of one lane in the same cycle cannot be lined up
# from the ports, so the register file is tested on its own
FRAMING_REGISTER_OUTPUT := $(UNIT_OUTPUT)/framing_register
FRAMING_REGISTER_FILES  := rtl/zcr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv \
	rtl/register_file.sv tb/framing_register_tb.sv

framing-register:
	rm -rf $(FRAMING_REGISTER_OUTPUT)
	mkdir -p $(FRAMING_REGISTER_OUTPUT)
	verilator --binary --timing -Wno-fatal -j $(UNIT_THREADS) --Mdir $(FRAMING_REGISTER_OUTPUT)/obj \
		-o framing_register_tb --top-module framing_register_tb $(FRAMING_REGISTER_FILES) \
		> $(FRAMING_REGISTER_OUTPUT)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(FRAMING_REGISTER_OUTPUT)/build.log; exit 1; }
	$(FRAMING_REGISTER_OUTPUT)/obj/framing_register_tb > $(FRAMING_REGISTER_OUTPUT)/run.log 2>&1
	grep -v '^- ' $(FRAMING_REGISTER_OUTPUT)/run.log | tail -n 2
	test "$$(grep -v '^- ' $(FRAMING_REGISTER_OUTPUT)/run.log | tail -n 1)" = "BENCH PASS"

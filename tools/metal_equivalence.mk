# equivalence of two final netlists in functional mode (release 1.4 against
# 1.3), registers paired: $(1) golden, $(2) candidate, $(3) folder, whose
# in/ folder must exist. The chains differ, so scan_en and test_mode are held
# low and the chain outputs are taken off both sides.
define check_metal_equivalence
	python3 $(ROOT)/flow/drop_port.py $(1) $(3)/in/golden.v $(DESIGN_NAME) scan_out
	python3 $(ROOT)/flow/drop_port.py $(2) $(3)/in/candidate.v $(DESIGN_NAME) scan_out
	cd $(3) && $(EQUIVALENCE) in/golden.v in/candidate.v --top $(DESIGN_NAME) $(foreach lib,$(METAL_SLOW_LIB_FILES),--lib $(lib)) \
	  --paired $(foreach clock,clk reg_clk tck,--clock $(clock)) --const scan_en=0 --const test_mode=0 \
	  --threads $(NUM_CORES) --wall $(EQUIVALENCE_WALL) --report report.json --log equivalence.log
endef

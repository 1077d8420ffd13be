# map of the spares that the metal-only ECO of release 1.4 uses and of the
# nets that it reroutes, for the README (generated, committed with
# flow/spare_map.py). The clock repair of 1.3 is left unmarked.
.PHONY: metal-map metal-spare-table
metal-map: $(METAL_DIR)/6_final.def $(METAL_EDITS) $(ROOT)/flow/spare_map.py $(ROOT)/flow/vt_map.py
	cd $(ROOT)/flow && python3 spare_map.py --def $(METAL_DIR)/6_final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --edits $(METAL_EDITS) --moved -o $(ROOT)/runs/metal_map_1_4.png

# the spare groups after release 1.4, with the spares in use, for the
# integration notes (generated, committed with flow/spare_table.py)
metal-spare-table: $(METAL_DIR)/6_final.def $(METAL_EDITS) $(ROOT)/flow/spare_table.py
	python3 $(ROOT)/flow/spare_table.py $< --edits $(METAL_EDITS) -o $(ROOT)/doc/spares.rst

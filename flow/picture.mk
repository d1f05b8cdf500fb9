# Pictures of the final layout with the cells coloured by unit: one for the
# README and a large one for the run records

PICTURE_DIR ?= build/picture
UNIT_PICTURE_DEF ?= $(LAYOUT_DIR)/final.def
UNIT_PICTURE_BUSES = --bus "RE read bus, ring to u_comb" 'u_ring\.' 'u_comb\.' \
  --bus "return bus, u_dft to u_resid" 'u_dft\.out_data|u_rebuild\.ret_data' 'u_rebuild\.ret_data|u_resid\.'

$(PICTURE_DIR)/units.png: $(UNIT_PICTURE_DEF) flow/unit_picture.py flow/unit_cells.py flow/picture.mk
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/unit_picture.py --def $< --lef $(LEF_FILES) $(UNIT_PICTURE_BUSES) \
	  --caption "$<, make unit-picture" --picture 1000 $@ --picture 3000 $(PICTURE_DIR)/units_large.png \
	  > $(PICTURE_DIR)/units.log 2>&1 || (tail -20 $(PICTURE_DIR)/units.log; exit 1)
	cat $(PICTURE_DIR)/units.log

$(PICTURE_DIR)/units_large.png: $(PICTURE_DIR)/units.png ;

.PHONY: unit-picture
unit-picture: $(PICTURE_DIR)/units.png $(PICTURE_DIR)/units_large.png

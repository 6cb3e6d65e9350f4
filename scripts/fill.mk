# METAL FILL AND DENSITY
# A filled copy of the final GDS, the kit's density rules on both copies, and the table of rules
# and failing windows in build/fill/fill_density.txt. The final GDS itself is left as it is.
FILL_OUT := build/fill
FILL_THREADS := 4

.PHONY: fill-density fill-picture
fill-density: $(BUILD)/5_final.odb $(FINAL_DEF)
	python3 scripts/fill_density.py --gds $(BUILD)/5_final.gds --def $(FINAL_DEF) --lef $(SRAM_LEF) \
	  --out $(FILL_OUT) --threads $(FILL_THREADS)

# The picture in doc/ is the one of the last fill-density run.
fill-picture:
	cp $(FILL_OUT)/fill_density.png doc/fill_density.png

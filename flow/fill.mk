# metal, active and poly fill of the streamed layout, with its density before and after
# FILL_KEEPOUT is the margin in um around the lane capture branches and data nets, on their own metal layers and
# those just above and below, where no fill is drawn.
FILL_GDS_IN ?= $(BUILD)/tiadc_cal.gds
FILL_DEF ?= $(BUILD)/$(FINAL).def
FILL_GDS_OUT ?= $(BUILD)/tiadc_cal.filled.gds
FILL_KEEPOUT ?= 4.0
FILL_DENSITY = $(basename $(FILL_GDS_OUT)).density.rpt

.PHONY: fill
fill: $(FILL_GDS_OUT) $(FILL_DENSITY)

$(FILL_GDS_OUT): $(FILL_GDS_IN) $(FILL_DEF) flow/fill_gds.py
	$(PYTHON_EXE) flow/fill_gds.py $(FILL_GDS_IN) $(FILL_DEF) $@ --keepout $(FILL_KEEPOUT) --threads $(THREADS) \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	tail -12 $(basename $@).log

# the table fails the target when a layer is outside the kit's limits after fill, and is kept beside it to read
$(FILL_DENSITY): $(FILL_GDS_OUT) flow/density_table.py
	$(PYTHON_EXE) flow/density_table.py $(FILL_GDS_IN) $(FILL_GDS_OUT) --threads $(THREADS) > $@.new 2>&1 \
	  || { cat $@.new; mv $@.new $(basename $@).failed.rpt; exit 1; }
	mv $@.new $@
	cat $@

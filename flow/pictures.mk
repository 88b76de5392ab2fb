# layout pictures drawn from the merged GDS, and the global route's congestion
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_JOBS ?= 3
PICTURE_WIDTH ?= 3000
PICTURE_SMALL_WIDTH ?= 900
CONGESTION_WIDTH ?= 1800

# a snapshot of a level's results can be drawn in place of the build's, into a folder of its own
picture_results = $(or $(PICTURE_RESULTS),$(call results_dir,$1,$2))
picture_out = $(or $(PICTURE_OUT),$(FLOW_BUILD)/$1/reports-$2)

picture_names_gunwale_nmt := --name "u_bank0=bank 0" --name "u_bank1=bank 1" --name "u_bank2=bank 2" \
	--name "u_bank3=bank 3" --name "u_msg=engine"
picture_macros = $(sort $(LEVEL_MACROS_$1) $(foreach partition,$(LEVEL_BLACKBOXES_$1),$(LEVEL_MACROS_$(partition))))

define picture_gds_rules
.PHONY: gds-picture-$1-$2 congestion-$1-$2
gds-picture-$1-$2:
	@test -f $(call picture_results,$1,$2)/6_final.gds || (echo "gds-picture-$1-$2: no 6_final.gds in $(call picture_results,$1,$2)"; exit 1)
	mkdir -p $(call picture_out,$1,$2)
	$(PICTURE_PYTHON) flow/picture_gds.py $(call picture_results,$1,$2)/6_final.gds \
	  --def $(call picture_results,$1,$2)/6_final.def --layer-properties $(ORFS_PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(foreach partition,$(LEVEL_BLACKBOXES_$1),--partition $(partition)) $(picture_names_$1) \
	  $(foreach macro,$(call picture_macros,$1),--macro-lef $(ORFS_PLATFORM_DIR)/lef/$(macro).lef) \
	  --title "$(or $(PICTURE_TITLE),$1 $2)" $(if $(PICTURE_MARK),--mark $(PICTURE_MARK)) --jobs $(PICTURE_JOBS) \
	  --png $(call picture_out,$1,$2)/6_final_gds.png $(PICTURE_WIDTH) \
	  --png $(call picture_out,$1,$2)/6_final_gds_small.png $(PICTURE_SMALL_WIDTH)

congestion-$1-$2:
	@test -f $(call picture_results,$1,$2)/5_1_grt.odb || (echo "congestion-$1-$2: no 5_1_grt.odb in $(call picture_results,$1,$2)"; exit 1)
	mkdir -p $(call picture_out,$1,$2)
	CONGESTION_ODB=$(call picture_results,$1,$2)/5_1_grt.odb CONGESTION_OUT=$(call picture_out,$1,$2)/5_1_grt_gcells.txt \
	  $(PNR_EXE) -exit flow/gcell_usage.tcl > $(call picture_out,$1,$2)/5_1_grt_gcells.log 2>&1 \
	  || (tail -20 $(call picture_out,$1,$2)/5_1_grt_gcells.log; exit 1)
	$(PICTURE_PYTHON) flow/congestion_map.py $(call picture_out,$1,$2)/5_1_grt_gcells.txt \
	  $(picture_names_$1) --title "$1 $2 global route" \
	  --report $(call picture_out,$1,$2)/5_1_grt_congestion.rst \
	  --png $(call picture_out,$1,$2)/5_1_grt_congestion.png $(CONGESTION_WIDTH) \
	  --png $(call picture_out,$1,$2)/5_1_grt_congestion_small.png $(PICTURE_SMALL_WIDTH)
endef

$(foreach level,$(LEVELS),$(eval $(call picture_gds_rules,$(level),base)))
$(foreach level,nmt_msg_engine gunwale_nmt,$(eval $(call picture_gds_rules,$(level),revb)))

# the pictures that the README and the run records show, written into runs/pictures from the
# pictures above at 900 px and reduced to 256 colours by ImageMagick
RUN_PICTURES := nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb gunwale_nmt-base gunwale_nmt-revb
.PHONY: run-pictures
run-pictures:
	@for item in $(RUN_PICTURES); do \
	  level=$${item%-*}; rev=$${item#*-}; out=$(FLOW_BUILD)/$$level/reports-$$rev; \
	  test -f $$out/6_final_gds_small.png || { echo "run-pictures: make gds-picture-$$item first"; exit 1; }; \
	  convert $$out/6_final_gds_small.png -dither None -colors 256 PNG8:runs/pictures/$${level}_$${rev}_gds.png || exit 1; \
	  if [ $$level = gunwale_nmt ]; then \
	    test -f $$out/5_1_grt_congestion_small.png || { echo "run-pictures: make congestion-$$item first"; exit 1; }; \
	    convert $$out/5_1_grt_congestion_small.png -dither None -colors 256 PNG8:runs/pictures/$${level}_$${rev}_congestion.png || exit 1; \
	  fi; \
	done

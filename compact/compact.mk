# Revision compact (release 1.4): the lp RTL and stages in the chip's denser
# outline, handed off as its own cell

# Floorplan trial: the stages through the clock tree, then global routing
# alone, with the area by band, the congestion map by layer and the placed
# and globally routed timing
TRIAL := $(BUILD)/trial

.PHONY: trial
trial: $(BUILD)/6_cts.odb runs/$(DESIGN)_place.png
	@mkdir -p $(TRIAL)
	STAGE_INPUT=$(BUILD)/6_cts.odb STAGE_OUTPUT=$(TRIAL)/7_route.odb STAGE_SDC=constraints/func.sdc STAGE_CORNERS="slow fast" \
	  TRIAL_GUIDES=$(TRIAL)/7_route.guide $(PNR_RUN) flow/route.tcl > $(TRIAL)/7_route.log 2>&1 || { tail -30 $(TRIAL)/7_route.log; exit 1; }
	AREA_DB=$(BUILD)/5_place.odb $(PNR_RUN) compact/area_by_band.tcl > $(TRIAL)/area.log 2>&1 || { tail -20 $(TRIAL)/area.log; exit 1; }
	$(PIN) python3 compact/congestion_map.py --guides $(TRIAL)/7_route.guide --def $(TRIAL)/7_route_global.def \
	  --image $(TRIAL)/congestion.ppm > $(TRIAL)/congestion.txt
	magick $(TRIAL)/congestion.ppm $(TRIAL)/congestion.png
	magick $(TRIAL)/congestion.png -resize 900x -colors 32 runs/$(DESIGN)_congestion.png
	@grep -A30 '^bands' $(TRIAL)/area.log
	@cat $(TRIAL)/congestion.txt
	@grep -E 'GRT-9038|^worst slack|^tns' $(TRIAL)/7_route.log | tail -6
	@grep -E '^worst slack|^tns|Design area' $(LOGS)/5_place.log

# The RTL is lp's copy, unchanged
.PHONY: compact-rtl
compact-rtl: lp-rtl

# Layout pictures and maps of the final layout

ifndef FINAL_DEF
include flow/backend.mk
endif

# OpenROAD draws the layout pictures, since the layout tool draws none; KLayout's Python draws the maps.
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
PICTURE_DIR := $(FLOW_FINAL)/pictures
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
MAP_COMMON := scripts/layout_units.py $(FINAL_DEF) $(SYNTH_NETLIST)
# the build that the maps' titles name
MAP_SOURCE ?= commit $(shell git rev-parse --short HEAD)
# IR-drop output of the whole sign-off run
IR_DIR ?= $(or $(BUILD),build)/signoff/$(FLOW_TOP)/ir

PICTURE_VIEWS := layout routing placement rudy clock small
MAPS := unit_map.png unit_extent.txt congestion_map.png ir_vdd.png ir_vss.png

.PHONY: pictures maps doc-pictures

pictures: $(foreach view,$(PICTURE_VIEWS),$(PICTURE_DIR)/$(FLOW_TOP)_$(view).png)
maps: $(addprefix $(PICTURE_DIR)/,$(MAPS))

# layout pictures of the final DEF
$(foreach view,$(PICTURE_VIEWS),$(PICTURE_DIR)/$(FLOW_TOP)_$(view).png) &: $(FINAL_DEF) scripts/picture.tcl
	$(call flow_logged,PICTURE_DEF=$(FINAL_DEF) PICTURE_OUT=$(PICTURE_DIR)/$(FLOW_TOP) \
	    $(PICTURE_TOOL) scripts/picture.tcl,pictures)

# row cells by unit, and where each unit and the vertex output path were placed
$(PICTURE_DIR)/unit_map.png: scripts/unit_map.py $(MAP_COMMON)
	$(KLAYOUT_PYTHON) scripts/unit_map.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) --out $@ \
	    --title "final layout by unit, $(MAP_SOURCE)"

$(PICTURE_DIR)/unit_extent.txt: scripts/unit_extent.py $(MAP_COMMON)
	$(KLAYOUT_PYTHON) scripts/unit_extent.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) --out $@ \
	    --label "$(FINAL_DEF) ($(MAP_SOURCE))"

# gcell edges over capacity in the route stage's global routes
$(PICTURE_DIR)/congestion_map.png: scripts/congestion_map.py $(MAP_COMMON) $(FLOW_BUILD)/route.odb
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	    --report $(FLOW_REPORTS)/route_congestion.rpt --repaired $(FLOW_REPORTS)/route_congestion_repaired.rpt \
	    --out $@ --title "gcell edges over capacity, $(MAP_SOURCE)"

# Static IR drop of each rail, from the sign-off run's own output, at the slow corner's supply
# where sign-off judges it.
IR_SUPPLY := 0.63
ir_map = $(KLAYOUT_PYTHON) scripts/ir_map.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) --ir-dir $(IR_DIR) \
    --net $(1) --supply $(IR_SUPPLY) --out $@ --title "static IR drop on $(1), $(MAP_SOURCE)"

$(PICTURE_DIR)/ir_vdd.png: scripts/ir_map.py $(MAP_COMMON) $(IR_DIR)/VDD.voltage.csv
	$(call ir_map,VDD)

$(PICTURE_DIR)/ir_vss.png: scripts/ir_map.py $(MAP_COMMON) $(IR_DIR)/VSS.voltage.csv
	$(call ir_map,VSS)

# Copy the small picture and the maps into the documents, which commit them.
doc-pictures: pictures maps
	cp $(PICTURE_DIR)/$(FLOW_TOP)_small.png doc/layout.png
	cp $(addprefix $(PICTURE_DIR)/,$(MAPS)) runs/

# Pictures and congestion map of a layout stopped after global route (ROUTE_GLOBAL_ONLY=1), kept in
# the layout's own folder, for instance make compact-two-rows-groute-maps.
GROUTE_DEF := $(FLOW_BUILD)/groute.def
GROUTE_PICTURE_DIR := $(FLOW_BUILD)/groute_pictures
GROUTE_SOURCE ?= $(MAP_SOURCE)

.PHONY: groute-pictures groute-maps groute-figures row-fill strap-distance

groute-pictures: $(foreach view,$(PICTURE_VIEWS),$(GROUTE_PICTURE_DIR)/$(FLOW_TOP)_$(view).png)
groute-maps: $(addprefix $(GROUTE_PICTURE_DIR)/,unit_map.png congestion_map.png)
groute-figures: $(addprefix $(GROUTE_PICTURE_DIR)/,route_demand.txt row_fill_placed.txt row_fill_groute.txt)
row-fill: $(PICTURE_DIR)/row_fill.txt

$(foreach view,$(PICTURE_VIEWS),$(GROUTE_PICTURE_DIR)/$(FLOW_TOP)_$(view).png) &: $(GROUTE_DEF) scripts/picture.tcl
	$(call flow_logged,PICTURE_DEF=$(GROUTE_DEF) PICTURE_OUT=$(GROUTE_PICTURE_DIR)/$(FLOW_TOP) \
	    $(PICTURE_TOOL) scripts/picture.tcl,groute_pictures)

$(GROUTE_PICTURE_DIR)/unit_map.png: scripts/unit_map.py scripts/layout_units.py $(GROUTE_DEF) $(SYNTH_NETLIST)
	$(KLAYOUT_PYTHON) scripts/unit_map.py --def $(GROUTE_DEF) --netlist $(SYNTH_NETLIST) --out $@ \
	    --title "global route by unit, $(GROUTE_SOURCE)"

# Horizontal and vertical edges are marked apart, to read the vertical demand beside the horizontal.
$(GROUTE_PICTURE_DIR)/congestion_map.png: scripts/congestion_map.py scripts/layout_units.py $(GROUTE_DEF) \
    $(SYNTH_NETLIST) $(FLOW_REPORTS)/route_congestion.rpt
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --def $(GROUTE_DEF) --netlist $(SYNTH_NETLIST) \
	    --report $(FLOW_REPORTS)/route_congestion.rpt --repaired $(FLOW_REPORTS)/route_congestion_repaired.rpt \
	    --by-direction --out $@ --title "gcell edges over capacity, $(GROUTE_SOURCE)"

# wire of the global routes by layer, over the core and its east column
$(GROUTE_PICTURE_DIR)/route_demand.txt: scripts/route_demand.tcl $(FLOW_BUILD)/groute.odb
	@mkdir -p $(@D)
	$(call flow_logged,DEMAND_DB=$(FLOW_BUILD)/groute.odb DEMAND_OUT=$@ $(call run_pnr,scripts/route_demand.tcl),route_demand)

# Row fill by region after placement and on the global routes. ROW_FILL_REGIONS adds named boxes,
# each as --region NAME X1 Y1 X2 Y2 in um.
ROW_FILL_REGIONS ?=
row_fill = $(KLAYOUT_PYTHON) scripts/row_fill.py --def $(1) $(ROW_FILL_REGIONS) --out $@ --label "$(1) ($(2))"

$(GROUTE_PICTURE_DIR)/row_fill_placed.txt: scripts/row_fill.py scripts/layout_units.py $(PLACED_DEF)
	@mkdir -p $(@D)
	$(call row_fill,$(PLACED_DEF),$(GROUTE_SOURCE))

$(GROUTE_PICTURE_DIR)/row_fill_groute.txt: scripts/row_fill.py scripts/layout_units.py $(GROUTE_DEF)
	@mkdir -p $(@D)
	$(call row_fill,$(GROUTE_DEF),$(GROUTE_SOURCE))

$(PICTURE_DIR)/row_fill.txt: scripts/row_fill.py scripts/layout_units.py $(FINAL_DEF)
	@mkdir -p $(@D)
	$(call row_fill,$(FINAL_DEF),$(MAP_SOURCE))

# each macro's distance to the nearest M7 strap of each rail, the tag macros checked against VSS
strap-distance: $(FLOW_REPORTS)/strap_distance.txt
$(FLOW_REPORTS)/strap_distance.txt: scripts/strap_distance.py scripts/layout_units.py $(FINAL_DEF)
	$(KLAYOUT_PYTHON) scripts/strap_distance.py --def $(FINAL_DEF) --out $@

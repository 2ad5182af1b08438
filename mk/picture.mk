PICTURE_WIDTH ?= 1200

# runs/ksf_top_placed.png is written by this target from the placed top
runs/ksf_top_placed.png: build/ksf_top/9_detail_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/ksf_top/placed.boxes openroad -exit -no_init scripts/layout_boxes.tcl > build/ksf_top/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/ksf_top/placed.boxes $@ $(PICTURE_WIDTH)

picture: runs/ksf_top_placed.png ## layout picture of the placed top, coloured by unit
.PHONY: picture

# runs/ksf_top_routed.png is written by this target from the top's GDS
runs/ksf_top_routed.png: build/ksf_top/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@ $(PICTURE_WIDTH)

# runs/ksf_tile_routed.png is written by this target from the tile's GDS
runs/ksf_tile_routed.png: build/ksf_tile/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@ $(PICTURE_WIDTH)

routed-picture: runs/ksf_top_routed.png runs/ksf_tile_routed.png ## layout pictures of the routed top and tile from their GDS
.PHONY: routed-picture

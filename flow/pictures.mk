# Pictures of the routed levels for the documentation, included at the end of the Makefile
# With ROUTED naming a folder of routed databases, the pictures are drawn from those, and nothing is rebuilt.
.PHONY: pictures-routed

doc/%_routed.png: $(ROUTED)/%/6_final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --view routed --odb $< --out $@ --openroad $(OPENROAD) \
	  $(addprefix --lef ,$(picture_lefs_$*))

doc/%_clock.png: $(ROUTED)/%/6_final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --view clock --odb $< --out $@ --openroad $(OPENROAD) \
	  $(addprefix --lef ,$(picture_lefs_$*))

routed-picture-%: doc/vfe_%_routed.png ;
clock-picture-%: doc/vfe_%_clock.png ;
pictures-routed: doc/vfe_slice_routed.png doc/vfe_top_routed.png doc/vfe_top_clock.png

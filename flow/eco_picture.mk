# Picture of release 1.3's spare group and rerouted nets for the documentation, included at the end of the Makefile
.PHONY: eco-picture

# The ECO stage writes the nets file beside its database
build/eco1/vfe_top/reports/5_3_eco_nets.txt: build/eco1/vfe_top/5_3_eco.odb ;

doc/vfe_top_eco1_region.png: build/eco1/vfe_top/6_final.odb build/eco1/vfe_top/reports/5_3_eco_nets.txt \
    scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --odb $< --nets $(word 2,$^) --out $@ --openroad $(OPENROAD) \
	  $(addprefix --lef ,$(picture_lefs_vfe_top))

eco-picture: doc/vfe_top_eco1_region.png ;

# Jesolo-URPF build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BLOCK ?= urpf_lookup

-include flow/Makefile.flow
-include flow/Makefile.top
-include flow/Makefile.model
-include flow/Makefile.own
-include flow/Makefile.handoff

.PHONY: help ci test bench-top bench-lookup early-lookup early-top picture-top

help:
	@echo "make test          CI: model tests, sign-off function checks, partition placement, early checks"
	@echo "make model         protocol model checks (outside CI)"
	@echo "make place         partition through global placement (BLOCK=urpf_lookup)"
	@echo "make place-top     top through placement, on the routed partition's views"
	@echo "                   (TOP_PARTITION_FROM=placed: on views of the placed partition, as in CI)"
	@echo "make route-top     top clock tree and routing; make eco-top, final-top, views-top for ECO, GDS and views"
	@echo "make check-floorplan-top  placed top against its floorplan and scan targets"
	@echo "make picture-top   redraws the routed top's layout picture"
	@echo "make signoff       every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make bench-if128   the zeroing test on a copy of the RTL with IF_COUNT 128"
	@echo "make view-margin   input checks of the timing views against flat timing with the 5% derate"
	@echo "make hold-classes  hold buffers of a stage database by cause (HOLD_ODB=..., default the routed top)"
	@echo "make handoff       every hand-off view of both levels in build/handoff, SDC for each mode"

# CI
test ci:
	python3 scripts/run_steps.py

bench-top:
	signoff run signoff/urpf_top.toml --only lock,design,bench --out build/signoff_bench_top

bench-lookup:
	signoff run signoff/urpf_lookup.toml --only lock,design,bench --out build/signoff_bench_lookup

# Early sign-off of each level: constraints in every mode and corner before routing
early-lookup: place
	signoff run signoff/urpf_lookup.toml --early build/urpf_lookup/results/asap7/urpf_lookup/base/3_place.odb --out build/early_lookup

early-top:
	$(MAKE) place-top
	signoff run signoff/urpf_top.toml --early build/urpf_top/results/asap7/urpf_top/base/3_place.odb --out build/early_top \
		$(TOP_EARLY_VIEWS)

# Layout picture of the routed top, with the partitions and memories drawn as their outlines
PICTURE_TOP_ODB ?= build/urpf_top/results/asap7/urpf_top/base/6_final.odb
PICTURE_TOP_LEFS = $(addprefix $(CURDIR)/build/platform/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeregfile_64x64.lef) \
	$(CURDIR)/build/urpf_top/partition/urpf_lookup.lef

picture-top:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_TOP_ODB) PICTURE_DEF=build/picture/top.def openroad -no_init -exit scripts/picture.tcl
	PICTURE_DEF=build/picture/top.def PICTURE_LEF="$(PICTURE_TOP_LEFS)" PICTURE_PNG=doc/layout_top.png PICTURE_WIDTH=900 \
		klayout -zz -r scripts/picture.py

# Sign-off of every level: the partition to GDS and its views, the top to GDS on them, the signoff command
# on each level, then the project's own checks. The command's own exit status stops the chain only on FAIL.
.PHONY: signoff signoff-lookup signoff-top
signoff-lookup: final views
	signoff run signoff/urpf_lookup.toml --out build/signoff_lookup_full

signoff-top: signoff-lookup final-top views-top
	signoff run signoff/urpf_top.toml --out build/signoff_top_full

signoff: signoff-top
	$(MAKE) own-checks

# Hold buffers of a stage database by cause (HOLD_ODB, default the routed top)
HOLD_ODB ?= build/urpf_top/results/asap7/urpf_top/base/6_final.odb
.PHONY: hold-classes
hold-classes:
	HOLD_CLASSES_ODB=$(HOLD_ODB) openroad -no_init -no_splash -exit scripts/hold_classes.tcl

# Input checks of both levels' timing views against flat timing with the 5% derate, by port group and corner
.PHONY: view-margin
view-margin:
	python3 scripts/view_margin.py lookup
	python3 scripts/view_margin.py top

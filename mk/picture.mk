# ==============================================================================
# picture.mk : layout picture for the README
# ==============================================================================

# PICTURE_CAPTION names the run in the picture (PICTURE_CAPTION="release 1.2,
# run 09"). Given PICTURE_START, the picture marks every cell that is new or
# has another master than in that database. PICTURE_GATES=1 marks the clock
# gates that drive SRAM clock pins.
PICTURE_ODB     ?= $(ECO_RESULTS)/6_final.odb
PICTURE_START   ?=
PICTURE_CAPTION ?=
PICTURE         ?= $(PROJECT_ROOT)/doc/layout.png
PICTURE_SMALL   ?=
PICTURE_GATES   ?=

.PHONY: picture

picture:
	@test -n "$(PICTURE_CAPTION)" || { echo "PICTURE_CAPTION must name the run"; exit 1; }
	cd $(PROJECT_ROOT) && openroad -no_init -no_splash -python scripts/layout_picture.py \
	    $(abspath $(PICTURE_ODB)) $(abspath $(PICTURE)) --caption "$(PICTURE_CAPTION)" \
	    $(if $(PICTURE_START),--start $(abspath $(PICTURE_START))) \
	    $(if $(PICTURE_SMALL),--small $(abspath $(PICTURE_SMALL))) \
	    $(if $(PICTURE_GATES),--gates)

# ----------------------------------------------------------------------
# mk/products.mk
# Products built from the one RTL, netlist and constraint set
# ----------------------------------------------------------------------
#
# Included by the root Makefile before the flow. The products share the
# RTL, the synthesized netlist and the constraints, and part at the
# floorplan:
#
#   zcr          the main line, in its 451.224 x 116.370 um outline
#   zcr_compact  the compact derivative, at most 360 x 116.370 um
#                (plan section 16), whose floorplan settings are the
#                layer flow/zcr_compact.mk over flow/config.mk
#   zcr_sram64   the derivative on 256x64 SRAM macros in the main
#                line's outline (plan section 18), with its own design
#                description, netlist and layer flow/zcr_sram64.mk
#
# make TARGET builds the main line; make TARGET PRODUCT=zcr_compact the
# derivative, in folders of its own (build/flow_zcr_compact and so on),
# so that both can build side by side. The flow's settings file reads
# PRODUCT from the environment.

PRODUCTS := zcr zcr_compact zcr_sram64
PRODUCT  ?= zcr

ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT is '$(PRODUCT)', not one of $(PRODUCTS))
endif

export PRODUCT

# Folder suffix of the product's build outputs; the main line keeps the
# folders of release 1.2
PRODUCT_SUFFIX := $(if $(filter zcr,$(PRODUCT)),,_$(PRODUCT))

# The main line's synthesized netlist, which the compact derivative
# places
MAIN_FLOW_RESULTS := build/flow/results/asap7/zcr/base

# Design description and SRAM macro of each product. A product with a
# description of its own is synthesized from it in its own folder.
DESIGN_JSON_zcr         := design.json
DESIGN_JSON_zcr_compact := design.json
DESIGN_JSON_zcr_sram64  := design_zcr_sram64.json

SRAM_MACRO_zcr          := fakeram_256x128
SRAM_MACRO_zcr_compact  := fakeram_256x128
SRAM_MACRO_zcr_sram64   := fakeram_256x64

DESIGN_JSON := $(DESIGN_JSON_$(PRODUCT))
SRAM_MACRO  := $(SRAM_MACRO_$(PRODUCT))
export SRAM_MACRO

# Products synthesized from their own description
OWN_NETLIST_PRODUCTS := zcr zcr_sram64

# A product in the main line's slot takes every pin where the main
# line's pin placement put it
PIN_PLACEMENT_zcr_sram64 := $(MAIN_FLOW_RESULTS)/3_2_place_iop.tcl

PIN_PLACEMENT := $(PIN_PLACEMENT_$(PRODUCT))
export FLOORPLAN_PIN_PLACEMENT := $(if $(PIN_PLACEMENT),$(abspath $(PIN_PLACEMENT)))

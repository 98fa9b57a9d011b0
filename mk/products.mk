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
#
# make TARGET builds the main line; make TARGET PRODUCT=zcr_compact the
# derivative, in folders of its own (build/flow_zcr_compact and so on),
# so that both can build side by side. The flow's settings file reads
# PRODUCT from the environment.

PRODUCTS := zcr zcr_compact
PRODUCT  ?= zcr

ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT is '$(PRODUCT)', not one of $(PRODUCTS))
endif

export PRODUCT

# Folder suffix of the product's build outputs; the main line keeps the
# folders of release 1.2
PRODUCT_SUFFIX := $(if $(filter zcr,$(PRODUCT)),,_$(PRODUCT))

# The main line's synthesized netlist, which every product places
MAIN_FLOW_RESULTS := build/flow/results/asap7/zcr/base

DESIGN := labasa_qx
PLATFORM := ihp-sg13g2
FLOW := flow/$(DESIGN)
BUILD := build/$(DESIGN)
RTL := $(wildcard rtl/*.v)
SDC := $(FLOW)/func.sdc $(FLOW)/shift.sdc

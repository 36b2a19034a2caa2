# Deveron-TDI build

.PHONY: all
all: place

-include flow/flow.mk

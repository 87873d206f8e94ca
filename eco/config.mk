# Layout settings of the ECO: those of the frozen flow, with the ECO's own build folder

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk

BICM_FLOW := $(BICM_ROOT)/flow
BICM_BUILD := $(BICM_ROOT)/build/eco/flow

# Flint-HSE build

TOP := flint_hse

include flow/flow.mk
include tools/tools.mk

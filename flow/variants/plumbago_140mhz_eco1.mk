# THE ECO eco1 OF THE 140 MHZ SPEED GRADE
# Release 1.5's functional ECO on the release 1.4 layout of plumbago_140mhz: the BLOCK_ID register and
# spare cells, made on that set's routed and repaired database (eco/eco1.mk). Outline, channels,
# grid and period are the base's. The ECO copy's RTL and bench are built with the set's defines
# and PLUMBAGO_SET=3, and its design JSON is the base's with the copy's files and that define,
# which scripts/variant_design.py writes (make design-json VARIANT=plumbago_140mhz_eco1).
ECO_BASE := plumbago_140mhz
include flow/variants/$(ECO_BASE).mk
ECO_SET := 3
ECO_NAME := eco1
DESIGN_COPY := eco1
DESIGN_JSON := designs/plumbago_140mhz_eco1.json
DESIGN_DEFINES += PLUMBAGO_SET=$(ECO_SET)
CI_RTL_OF :=

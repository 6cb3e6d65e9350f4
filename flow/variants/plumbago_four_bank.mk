# THE FOUR-BANK DERIVATIVE
# Release 1.5's two-lane RTL and bench, the copy with the eco1 patches and then the four_bank
# patches, with four banks of 1024 bins in 1024x32 SRAMs in place of eight of 512, and set 5, so
# BLOCK_ID reads 0x0000_0150. Clocks, modes, constraints, port budgets and pin order are
# plumbago's, at 120 MHz, in a new layout of aspect 2.1 to 2.3.
DESIGN_JSON := designs/plumbago_four_bank.json
DESIGN_COPY := eco1
DESIGN_COPY_PATCHES := four_bank
DESIGN_DEFINES := PLUMBAGO_SET=5 PLUMBAGO_BANKS=4
SRAM_MACRO := RM_IHPSG13_2P_1024x32_c2_bm_bist

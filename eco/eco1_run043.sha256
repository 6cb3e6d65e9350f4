# sha256 of each ECO set's synthesized netlist and filled DEF in run 043 (release 1.5, clean checkout
# of 9e12be0), taken from that run's build folders, beside run 040's in eco/base_run040.sha256.
# The build check of the released configurations compares rebuilt builds with both lists.
f2eb28ea27339c99f77578c914ce8998c186a6365b49c6f172d75eb6de2aa38e  build/plumbago_eco1/synth.v
763faab9d25932e3583125df8ba3abb72f32090fcb8d90e3681525333ee3bb9c  build/plumbago_eco1/7_fill.def
2224029198fe423abbc5eef3003db9613e46ddb4c1130950685f21037c981196  build/plumbago_four_lane_eco1/synth.v
60c1961343ff40fb58fa3469309157e3a6327d4cb76ffec0cdd88b5eed6e82d2  build/plumbago_four_lane_eco1/7_fill.def
7686de878e27f313b45f200e4d1639822c38f246fb9e6935d7df42a3890a2a0e  build/plumbago_140mhz_eco1/synth.v
ed41e610e52f1ff44f3994d964c6ade90bf1f849f064b7fc74f9b320c5a0d7e5  build/plumbago_140mhz_eco1/7_fill.def

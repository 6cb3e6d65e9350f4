# sha256 of plumbago_square's synthesized netlist and filled DEF in run 047 (release 1.6, clean
# checkout of e623fa6), taken from that run's build folder, beside run 040's in
# eco/base_run040.sha256 and run 043's in eco/eco1_run043.sha256. The build check of the released
# configurations compares rebuilt builds with all three lists.
1f4dc2617f0906e791a1cb676bcc37571eb5c89e958add196258e2a277ef3dd4  build/plumbago_square/synth.v
95640110ed90f55a0eadcbdf3de677fbc4a754f0f758d83ba05d1d11a9868865  build/plumbago_square/7_fill.def

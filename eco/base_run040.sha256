# sha256 of each set's synthesized netlist and filled DEF in run 040 (release 1.4, clean checkout
# of d47ef31), taken from that run's build folders. make base-check compares a rebuilt base with it.
e38e359128c2487a3c7c22409ede04beeca9bf05341523cfdae17ec9ec47b228  build/plumbago/synth.v
85284c3cb6a17f6bd0aa111229b6c75514983dbd9c671975e4ab7408099411c4  build/plumbago/7_fill.def
3b36b660e8a1816830929401d66a82a1a4a0ed3cd8af080254db57a721529c6d  build/plumbago_four_lane/synth.v
9e8ed4e9284180f440efed8ac68ffc171feb247185ec4d2ca295b54be0c4f16b  build/plumbago_four_lane/7_fill.def
8d2cdf9b2d844e97f081347996720b33ffa06dc0ca38e46690cb901b361db38e  build/plumbago_140mhz/synth.v
ab3614d991fc9c3e2807f4c50cb4248c77508ab6979f49c2d1ca79e6b11aa7c1  build/plumbago_140mhz/7_fill.def

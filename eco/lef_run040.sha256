# sha256 of each set's hand-off LEF in run 040 (release 1.4), taken from that run's hand-off folders.
# make lef-compare VARIANT=SET_eco1 compares the ECO set's LEF with it.
6c9bf2ae223d2e3603e9bdd2a85876c85ae7052acf4b4ea25d13876dea1c485b  plumbago
423a490092206783d7038d0a3e501be70b6a5f1629dac23151cacec0566ab1f7  plumbago_four_lane
4fa85a813ee7a2774bf65439bda44ee69652b5c3fc3cd70421afa190e1181cc2  plumbago_140mhz

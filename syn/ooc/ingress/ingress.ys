read_slang -DSYNTHESIS rtl/core/np_pkg.sv rtl/core/ingress/ingress_pkg.sv rtl/tech/ecp5/tw_ram_sdp.sv rtl/core/ingress/ingress_rx_arbiter.sv rtl/core/ingress/ingress_parser.sv rtl/core/ingress/ingress_domain_hash.sv rtl/core/ingress/ingress_tagger.sv rtl/core/ingress/ingress_top.sv --top ingress_top
synth_ecp5 -nowidelut -top ingress_top -json build/ingress/ooc/ingress.json
tee -o build/ingress/ooc/utilisation.txt stat

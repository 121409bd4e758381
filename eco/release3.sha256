# Release 3.0's final DEF and netlist of rxbf (R62) and rxbf8 (R63), which make holds the rebuilt base to
191cefae5e85befa631cb3e5166df07b5dc91d62abee17fe48abfdbb21750f67  build/pnr/rxbf_final.def
45e2b063e4d9f1f1495fbcd4ac1f79a2f94488ecb3c4532deee65bd59fc06942  build/pnr/rxbf_final.v
9082b7d16da2cc6efa178ddb10478831246ff9241606b1564379cbc6142e2510  build/rxbf8/pnr/rxbf8_final.def
24d3b15bb9e74cf5894c6517e500f858b1a4acb6ad3141b6d7e6af9ee9b09b33  build/rxbf8/pnr/rxbf8_final.v

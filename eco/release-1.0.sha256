87f59f92509cd2c98fb16fac689e327a071eee5d127954bb03f0d2d2dafbc1a7  build/gfc/full/final/gfc.def
8fe5f0eb811c81322808389ad9b78f73d0ad242fa685593f1e7a73ee99c55973  build/gfc/narrow/final/gfc.def

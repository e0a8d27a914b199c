1fa3a51f0ad6a434039d90a670c90a6e13b368a7c178c0fbbc4428c3720c9240  build/gfc/full/final/gfc.def
192d7a94a6b949e424f00f9564c351ddb2cf5b5addd744621e8d02d7d1d2bf33  build/gfc/narrow/final/gfc.def

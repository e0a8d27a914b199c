87075d8e74d059231dd6da23b3f1f308ea9dbf669fc2b904905eeaa37dbb6558  build/gfc-eco/full/final/gfc.def
972bc90ff13ae133a505305f42bcdac2946ab7db5237c366b06b4098ff287e84  build/gfc-eco/narrow/final/gfc.def

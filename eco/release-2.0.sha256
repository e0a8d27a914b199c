132df349e9233284e531e675e6b8034b1b648787dda41be4c77f42fb2c86e19c  build/gfc-2k/2k/final/gfc.def

b6b2ce9088c9acc88bd8c79e5725bdb72020ef5d2404d268491fa40d9c511c72  build/flow/final.def

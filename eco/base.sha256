1410cf89618ad47081a9784174888ef93fab53c3c2be5d86114657e9a475fc91  build/flow/5_final.def

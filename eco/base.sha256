79625cb20fff1b890dff26a12764dbcab4005112747bae5a70e560b130467fed  build/flow/5_final.def

79625cb20fff1b890dff26a12764dbcab4005112747bae5a70e560b130467fed  build/flow/5_final.def
21231165d872f1ed653fe2b1583dd4a2ff403e4f9b9788558affa2414ea8698e  build/flow/5_final.gds

abaa3e2a3374627fa07560196e8adcb8  build/mrc_slice/final/mrc_slice.def
1f6bae02f27f5f90e330539ed81be197  build/mrc_slice/final/mrc_slice.gds
9b8724a918a783f3ec0fb483209f2994  build/petrel_mrc/final/petrel_mrc.def
4cd8ad6d769c4bdcbb57575aed3b19c4  build/petrel_mrc/final/petrel_mrc.gds
299dd5ce0553a281ec1259c2e2ca7192  build/900/mrc_slice/final/mrc_slice.def
da27431bcd27c58598d7478056847108  build/900/mrc_slice/final/mrc_slice.gds
f904df588154aa9d3b2069194a8f61bd  build/900/petrel_mrc/final/petrel_mrc.def
4453e03d7af479aa429d0f7b695630a4  build/900/petrel_mrc/final/petrel_mrc.gds

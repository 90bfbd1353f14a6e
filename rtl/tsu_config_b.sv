package tsu_config;

  // boxes replayed from a copy in every binning bank (Stolzite-TSU-B)
  localparam bit BOX_COPIES = 1'b1;

endpackage

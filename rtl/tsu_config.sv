package tsu_config;

  // boxes replayed from the two shared box stores
  localparam bit BOX_COPIES = 1'b0;

endpackage

// the close seen at the leakage estimate, 12 cycles late, with the region registers that it loaded
bind sme_noise_floor noise_floor_read_environment u_read_environment (.*, .close(estimate_valid),
  .close_addr(region_addr), .close_count(region_count), .close_update(region_update));

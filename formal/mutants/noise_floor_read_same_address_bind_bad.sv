// the request address taken from the register that still holds the previous request's
bind sme_noise_floor noise_floor_read_environment u_read_environment (.*, .read_addr(read_addr_q));

// the read requests withheld from the checker, which must then report
bind sme_noise_floor noise_floor_read_environment u_read_environment (.*, .read_req(1'b0));

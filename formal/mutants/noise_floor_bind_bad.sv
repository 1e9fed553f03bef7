// the end of the clearing sweep withheld from the checker, which must then report
bind sme_noise_floor noise_floor_environment u_environment (.*, .init_done(1'b0));

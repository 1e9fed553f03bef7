// each region's result also taken as a close, which the checker must report
bind sme_noise_floor noise_floor_read_environment u_read_environment (.*, .close(close || noise_valid));

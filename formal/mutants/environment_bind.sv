bind sme_zc_phase zc_phase_environment u_environment (.*);
bind sme_noise_floor noise_floor_environment u_environment (.*);
bind sme_noise_floor noise_floor_read_environment u_read_environment (.*);

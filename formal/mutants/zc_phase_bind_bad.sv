// the block start withheld from the checker, which must then report
bind sme_zc_phase zc_phase_environment u_environment (.*, .in_first(1'b0));

bind sme_window_tracker sme_leak_check u_leak_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .acc_valid  (acc_valid),
  .leak       (leak),
  .acc_energy (acc_energy)
);

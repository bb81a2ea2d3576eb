// Scan inputs in functional runs

  // The scan inputs change to random values at every falling core edge while
  // scan_en and test_mode are 0, and no result may change. The constraints
  // take the scan ports' setup checks out of func on that ground, so the
  // model comparison of every run checks it. +scan_in=zero holds them at 0.
  bit scan_in_zero;
  int scan_seed;
  longint unsigned scan_rng_state;

  initial begin : scan_start
    scan_in_zero = $test$plusargs("scan_in=zero");
    if (!$value$plusargs("seed=%d", scan_seed))
      scan_seed = 1;
    scan_rng_state = 64'hBB67_AE85_84CA_A73B ^ (64'(scan_seed) * 64'hD1B5_4A32_D192_ED03);
  end

  // A stream of its own, so the traffic is the same with the scan inputs at 0.
  always @(negedge clk) begin : scan_drive
    if (!scan_in_zero && scan_en === 1'b0 && test_mode === 1'b0) begin
      scan_rng_state = xorshift(scan_rng_state);
      scan_in = 40'((scan_rng_state * 64'h2545_F491_4F6C_DD1D) >> 24);
    end
  end

// included inside hackberry_d2d_tb

// A tx_rst_n that falls inside a core cycle clears txf_ready, txf_room and sts_tx_active at once,
// and every register of the flit layer that samples them at the next edge can take the value of
// either side of the fall, as wire delay and clock skew decide. The probe drops the reset at
// race_phase of a cycle whose common write decision is 1. Where the decision changes with the
// fall, it lets the column race_column take the new value at the next edge and every other
// register the old one.
int race_column = 0;
real race_phase = 0.5;
bit race_request = 1'b0;
bit race_done = 1'b0;
bit race_split = 1'b0;
bit race_take = 1'b0;

task automatic test_tx_reset_race();
  real phases [3] = '{0.3, 0.5, 0.75};
  int splits;
  int takes;
  string what;
  require_probe();
  bring_up("tx reset race");
  traffic(1'b1);
  #300;
  splits = 0;
  takes = 0;
  for (int column = 0; column < 4; column++) begin
    foreach (phases[i]) begin
      what = $sformatf("tx_rst_n at %0.2f of a core cycle, column %0d", phases[i], column);
      race_column = column;
      race_phase = phases[i];
      race_done = 1'b0;
      race_request = 1'b1;
      wait (race_done);
      if (race_split) splits++;
      if (race_take) takes++;
      $display("[%0.3f ns] %s: write decision changed %0d, new flit taken after the edge %0d", $realtime, what,
               race_split, race_take);
      #(random_real(9.0, 12.0));
      tx_rst_n = 1'b1;
      require_link(5000.0, what);
      #(random_real(150.0, 250.0));
    end
  end
  $display("FIGURE split_writes %0d", splits);
  $display("split writes %0d, of which %0d took a new flit; %0d retry entries written", splits, takes, retry_writes);
  check(retry_writes > 1000, $sformatf("only %0d retry entries written", retry_writes));
  drain("tx reset race");
endtask

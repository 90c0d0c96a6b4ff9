module reset_sync
  import quenda_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             spine_rst_n,
  output logic             south_rst_n,
  output logic [TILES-1:0] north_rst_n,
  output logic             east_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  logic synced_rst_n;
  logic root_rst_n;

  // the pin is sampled as data, so no register has an asynchronous reset
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  always_ff @(posedge clk) begin
    root_rst_n <= synced_rst_n;
  end

  // one copy per region, and one per north port, since the north band is as wide as the die
  always_ff @(posedge clk) begin
    spine_rst_n <= root_rst_n;
    south_rst_n <= root_rst_n;
    north_rst_n <= {TILES{root_rst_n}};
    east_rst_n <= root_rst_n;
    tile_rst_n <= {TILES{root_rst_n}};
  end

endmodule

module carrier_bus_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_in_valid,
  input  logic [95:0] bus_in_data,
  output logic        bus_out_valid,
  output logic [95:0] bus_out_data
);

  // west stage, placed at the input pins
  logic        stage_west_valid;
  logic [95:0] stage_west_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west_valid <= 1'b0;
      stage_west_data <= '0;
    end else begin
      stage_west_valid <= bus_in_valid;
      stage_west_data <= bus_in_data;
    end
  end

  // east stage, placed at the output pins
  logic        stage_east_valid;
  logic [95:0] stage_east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_east_valid <= 1'b0;
      stage_east_data <= '0;
    end else begin
      stage_east_valid <= stage_west_valid;
      stage_east_data <= stage_west_data;
    end
  end

  assign bus_out_valid = stage_east_valid;
  assign bus_out_data = stage_east_data;

endmodule

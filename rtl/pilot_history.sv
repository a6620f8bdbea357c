module pilot_history (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pilot_write,
  input  logic [1:0]  pilot_bank,
  input  logic [7:0]  pilot_word,
  input  logic        pilot_half,
  input  logic [31:0] pilot_data,

  input  logic        history_read,
  input  logic [1:0]  history_bank,
  input  logic [7:0]  history_word,
  output logic [63:0] history_data,

  output logic        clear_active,
  output logic [7:0]  clear_address,
  output logic        ready
);

  logic        clearing;
  logic [7:0]  clear_count;

  logic        pending_valid;
  logic [1:0]  pending_bank;
  logic [7:0]  pending_word;
  logic        pending_half;
  logic [31:0] pending_data;

  logic [3:0]  read_hit;
  logic [3:0]  pilot_hit;
  logic [3:0]  pending_hit;
  logic [3:0]  pending_go;
  logic [3:0]  pilot_go;
  logic        pilot_blocked;
  logic        pending_blocked;

  logic [1:0]  read_bank_1;
  logic [1:0]  read_bank_2;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_write_mask [4];
  logic [63:0] bank_data [4];

  // zero every word of every bank after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= 8'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_active = clearing;
  assign clear_address = clear_count;
  assign ready = ~clearing;

  // solver reads first, then a deferred pilot, then a new pilot
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = history_read && (history_bank == 2'(b));
      pilot_hit[b] = pilot_write && (pilot_bank == 2'(b));
      pending_hit[b] = pending_valid && (pending_bank == 2'(b));
      pending_go[b] = pending_hit[b] && !read_hit[b];
      pilot_go[b] = pilot_hit[b] && !read_hit[b] && !pending_hit[b];
    end
  end

  assign pilot_blocked = pilot_write && (read_hit[pilot_bank] || pending_hit[pilot_bank]);
  assign pending_blocked = pending_valid && read_hit[pending_bank];

  // a pilot that meets a read, or a deferred pilot of its own bank, waits one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bank <= 2'd0;
      pending_word <= 8'd0;
      pending_half <= 1'b0;
      pending_data <= 32'd0;
    end else if (pilot_blocked) begin
      pending_valid <= 1'b1;
      pending_bank <= pilot_bank;
      pending_word <= pilot_word;
      pending_half <= pilot_half;
      pending_data <= pilot_data;
    end else if (!pending_blocked) begin
      pending_valid <= 1'b0;
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = clearing || read_hit[b] || pending_go[b] || pilot_go[b];
      bank_write[b] = !read_hit[b];
      if (clearing) begin
        bank_address[b] = clear_count;
        bank_write_data[b] = 64'd0;
        bank_write_mask[b] = {64{1'b1}};
      end else begin
        if (read_hit[b]) begin
          bank_address[b] = history_word;
        end else if (pending_go[b]) begin
          bank_address[b] = pending_word;
        end else begin
          bank_address[b] = pilot_word;
        end
        if (pending_go[b]) begin
          bank_write_data[b] = {pending_data, pending_data};
          bank_write_mask[b] = pending_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end else begin
          bank_write_data[b] = {pilot_data, pilot_data};
          bank_write_mask[b] = pilot_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
      end
    end
  end

  sram_256x64 u_history_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_data[0])
  );

  sram_256x64 u_history_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_data[1])
  );

  sram_256x64 u_history_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2]),
    .read_data  (bank_data[2])
  );

  sram_256x64 u_history_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3]),
    .read_data  (bank_data[3])
  );

  // read data two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_1 <= 2'd0;
      read_bank_2 <= 2'd0;
    end else begin
      read_bank_1 <= history_bank;
      read_bank_2 <= read_bank_1;
    end
  end

  assign history_data = bank_data[read_bank_2];

endmodule

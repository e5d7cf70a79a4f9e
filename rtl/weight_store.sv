// ============================================================================
// weight_store.sv   Weight SRAMs, shadow load and host staging
// ============================================================================

module weight_store (
  input  logic         clk_root,
  input  logic         clk_weights,
  input  logic         rst,

  input  logic [6:0]   wset_select,
  input  logic         load_start,
  input  logic         swap_request,
  output logic         swap,
  output logic         shadow_valid,
  output logic [9:0]   shadow_valid_copy,
  output logic         load_reading,
  output logic         load_running,
  output logic [319:0] shadow_weights,

  input  logic         staging_write,
  input  logic [31:0]  host_write_data,
  input  logic [6:0]   host_set,
  input  logic [2:0]   host_word,
  output logic         staging_match,

  input  logic         host_request,
  input  logic         host_write,
  output logic         host_grant,
  output logic [63:0]  host_read_data
);

  logic                load_capture;
  logic                staging_valid;
  logic [6:0]          staging_set;
  logic [2:0]          staging_word;
  logic [31:0]         staging_low;
  logic [4:0]          sram_enable;
  logic                sram_write;
  logic [6:0]          sram_address;
  logic [4:0][63:0]    sram_read_data;

  // Shadow load sequence
  always_ff @(posedge clk_root) begin
    if (rst) begin
      load_reading <= 1'b0;
      load_capture <= 1'b0;
    end else begin
      load_reading <= load_start;
      load_capture <= load_reading & ~load_start;
    end
  end

  assign load_running = load_reading | load_capture;

  // Shadow valid and its local copies for the swap groups
  assign swap = swap_request & shadow_valid;

  // Keep stops synthesis from merging the copies with each other or with the status bit.
  (* keep *)
  always_ff @(posedge clk_root) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (load_start | swap) begin
      shadow_valid <= 1'b0;
    end else if (load_capture) begin
      shadow_valid <= 1'b1;
    end
  end

  for (genvar copy = 0; copy < 10; copy++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk_root) begin
      if (rst) begin
        shadow_valid_copy[copy] <= 1'b0;
      end else if (load_start | swap) begin
        shadow_valid_copy[copy] <= 1'b0;
      end else if (load_capture) begin
        shadow_valid_copy[copy] <= 1'b1;
      end
    end
  end

  // Shadow registers
  always_ff @(posedge clk_weights) begin
    if (load_capture) begin
      shadow_weights <= sram_read_data;
    end
  end

  // Host staging register
  always_ff @(posedge clk_weights) begin
    if (rst) begin
      staging_valid <= 1'b0;
    end else if (staging_write) begin
      staging_valid <= 1'b1;
    end else if (host_grant & host_write) begin
      staging_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_weights) begin
    if (staging_write) begin
      staging_set  <= host_set;
      staging_word <= host_word;
      staging_low  <= host_write_data;
    end
  end

  assign staging_match = staging_valid & (staging_set == host_set) & (staging_word == host_word);

  // SRAM access, shadow load first
  assign host_grant   = host_request & ~load_reading & ~rst;
  assign sram_write   = host_grant & host_write;
  assign sram_address = load_reading ? wset_select : host_set;

  for (genvar word = 0; word < 5; word++) begin : g_sram
    assign sram_enable[word] = load_reading | (host_grant & (host_word == 3'(word)));
  end

  sram_weight u_weight_sram_0 (
    .clk        (clk_weights),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({host_write_data, staging_low}),
    .read_data  (sram_read_data[0])
  );

  sram_weight u_weight_sram_1 (
    .clk        (clk_weights),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({host_write_data, staging_low}),
    .read_data  (sram_read_data[1])
  );

  sram_weight u_weight_sram_2 (
    .clk        (clk_weights),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({host_write_data, staging_low}),
    .read_data  (sram_read_data[2])
  );

  sram_weight u_weight_sram_3 (
    .clk        (clk_weights),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({host_write_data, staging_low}),
    .read_data  (sram_read_data[3])
  );

  sram_weight u_weight_sram_4 (
    .clk        (clk_weights),
    .enable     (sram_enable[4]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({host_write_data, staging_low}),
    .read_data  (sram_read_data[4])
  );

  // Host read word, valid in the cycle after the grant
  assign host_read_data = (host_word == 3'd1) ? sram_read_data[1]
                        : (host_word == 3'd2) ? sram_read_data[2]
                        : (host_word == 3'd3) ? sram_read_data[3]
                        : (host_word == 3'd4) ? sram_read_data[4]
                        : sram_read_data[0];

endmodule

// One west stream from its skid register through the gearbox to the lane write bus.
module ewu_ingress #(
  parameter int ENTRY_BITS  = 64,
  parameter bit BIND_CONFIG = 1'b0       // u stream: bind the row's operator and mask mode
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,          // core reset asserted asynchronously
  input  logic                    scan_en,
  input  logic                    west_valid,
  input  logic                    west_last,
  output logic                    west_ready,
  input  logic [3:0]              west_count,
  input  logic [8*ENTRY_BITS-1:0] west_data,
  input  logic                    config_valid,
  input  logic [3:0]              config_op,
  input  logic                    config_mask_mode,
  input  logic [11:0]             lane_credit,         // lane i in bits 3i+2..3i
  input  logic [3:0]              lane_row_credit,
  output logic [3:0]              wr_valid,            // lane i in bit i
  output logic [2:0]              wr_count,
  output logic                    wr_last,
  output logic [4*ENTRY_BITS-1:0] wr_data,
  output logic [3:0]              wr_op,
  output logic                    wr_mask_mode
);

  import ewu_pkg::*;

  localparam int BEAT_BITS = 8 * ENTRY_BITS;
  localparam int HALF_BITS = 4 * ENTRY_BITS;
  localparam logic [9:0] ENTRY_CREDITS = 10'(BUFFER_ENTRIES);
  localparam logic [3:0] ROW_CREDITS = 4'(ROW_SLOTS);

  // WEST HANDSHAKE
  logic ready_q;
  logic accept;

  // The port ready falls with the reset pin, and acceptance follows the port.
  assign west_ready = ready_q && port_rst_n;
  assign accept = west_valid && west_ready;

  // ROW CONFIGURATION
  logic [4:0] bound_config;

  generate
    if (BIND_CONFIG) begin : gen_bind
      logic       row_open;          // a beat of the current row was accepted without last
      logic [4:0] row_config;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_open <= 1'b0;
        end else if (accept) begin
          row_open <= !west_last;
        end
      end

      always_ff @(posedge clk) begin
        if (accept && !row_open) begin
          row_config <= {config_mask_mode, config_op};
        end
      end

      assign bound_config = row_open ? row_config : {config_mask_mode, config_op};
    end else begin : gen_no_bind
      assign bound_config = 5'd0;
    end
  endgenerate

  // BEAT AND SPARE REGISTERS
  logic                 beat_valid;
  logic                 beat_high;       // the second half of the beat goes next
  logic                 data_high;       // copy of beat_high for the data select
  logic                 beat_last;
  logic [3:0]           beat_count;
  logic [4:0]           beat_config;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 spare_valid;
  logic                 spare_last;
  logic [3:0]           spare_count;
  logic [4:0]           spare_config;
  logic [BEAT_BITS-1:0] spare_data;

  // GEARBOX
  logic       beat_single;             // at most four entries, one write
  logic [2:0] write_count;
  logic       write_last;
  logic       write_fire;
  logic       beat_done;
  logic       beat_free;
  logic       load_beat;
  logic       load_spare;
  logic       spare_valid_next;

  assign beat_single = (beat_count <= 4'd4);
  assign write_count = beat_high ? 3'(beat_count - 4'd4) : (beat_single ? beat_count[2:0] : 3'd4);
  assign write_last = beat_last && (beat_high || beat_single);
  assign beat_done = write_fire && (beat_high || beat_single);
  assign beat_free = !beat_valid || beat_done;

  // A ready beat never waits in the spare register, and the spare empties as soon as the beat register does.
  assign load_beat = beat_free && (spare_valid || accept);
  assign load_spare = accept && !beat_free;
  assign spare_valid_next = spare_valid ? !beat_free : load_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_high <= 1'b0;
      data_high <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= spare_valid || accept;
        beat_high <= 1'b0;
        data_high <= 1'b0;
      end else if (write_fire) begin
        beat_high <= 1'b1;
        data_high <= 1'b1;
      end
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next && config_valid;
    end
  end

  // Beat control fields
  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_last <= spare_valid ? spare_last : west_last;
      beat_count <= spare_valid ? spare_count : west_count;
      beat_config <= spare_valid ? spare_config : bound_config;
    end
    if (load_spare) begin
      spare_last <= west_last;
      spare_count <= west_count;
      spare_config <= bound_config;
    end
  end

  // Beat and spare data
  logic beat_clk;
  logic spare_clk;

  ewu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  ewu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= spare_valid ? spare_data : west_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= west_data;
  end

  // LANE CREDITS
  logic [1:0]  lane_select;            // row n goes to lane n mod 4
  logic [3:0]  lane_open;              // at least four entry credits and one row-end credit
  logic [11:0] credit_q;
  logic [3:0]  row_credit_q;

  // Credits returned by the lanes are registered first, because the lanes sit far from the west strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 12'd0;
      row_credit_q <= 4'd0;
    end else begin
      credit_q <= lane_credit;
      row_credit_q <= lane_row_credit;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_credit
      logic [9:0] entry_credit;
      logic [3:0] row_credit;
      logic       lane_write;
      logic [9:0] entry_returned;
      logic [9:0] entry_after_write;
      logic [3:0] row_returned;
      logic [3:0] row_after_write;

      assign lane_write = write_fire && (lane_select == 2'(lane));
      assign lane_open[lane] = (entry_credit[9:2] != 8'd0) && (row_credit != 4'd0);

      // Both sums come from registers, so the write decision only selects between them
      assign entry_returned = entry_credit + 10'(credit_q[3*lane +: 3]);
      assign entry_after_write = entry_returned - 10'(write_count);
      assign row_returned = row_credit + 4'(row_credit_q[lane]);
      assign row_after_write = row_returned - 4'(write_last);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_credit <= ENTRY_CREDITS;
          row_credit <= ROW_CREDITS;
        end else begin
          entry_credit <= lane_write ? entry_after_write : entry_returned;
          row_credit <= lane_write ? row_after_write : row_returned;
        end
      end

      // Credit bounds
      // Checks start once this level has been held in reset for seven cycles, so neither a
      // random start state nor a random bit in the reset pipeline is judged.
      logic [2:0] reset_cycles = 3'd0;

      always_ff @(posedge clk) begin
        if (reset_cycles != 3'd7) begin
          reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n && reset_cycles == 3'd7) begin
          assert (entry_credit <= ENTRY_CREDITS);
          assert (row_credit <= ROW_CREDITS);
        end
      end
    end
  endgenerate

  assign write_fire = beat_valid && lane_open[lane_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= 2'd0;
    end else if (write_fire && write_last) begin
      lane_select <= lane_select + 2'd1;
    end
  end

  // WRITE BUS
  logic [3:0] wr_valid_q;
  logic [2:0] wr_count_q;
  logic       wr_last_q;
  logic [4:0] wr_config_q;
  logic [HALF_BITS-1:0] wr_data_q;
  logic       wr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 4'd0;
      wr_count_q <= 3'd0;
      wr_last_q <= 1'b0;
    end else begin
      wr_valid_q <= {4{write_fire}} & (4'd1 << lane_select);
      if (write_fire) begin
        wr_count_q <= write_count;
        wr_last_q <= write_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      wr_config_q <= beat_config;
    end
  end

  ewu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_fire),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  // The data select has its own copy of beat_high, which keeps its 256 loads off the credit path.
  always_ff @(posedge wr_clk) begin
    wr_data_q <= data_high ? beat_data[BEAT_BITS-1:HALF_BITS] : beat_data[HALF_BITS-1:0];
  end

  assign wr_valid = wr_valid_q;
  assign wr_count = wr_count_q;
  assign wr_last = wr_last_q;
  assign wr_data = wr_data_q;
  assign wr_op = wr_config_q[3:0];
  assign wr_mask_mode = wr_config_q[4];

endmodule

// Issue order of the lanes and the choice of the head band's registered beat for the east stage.
module ewu_collector_dispatch (
  input  logic          clk,
  input  logic          rst_n,

  // band beats, lane i in bit i
  input  logic [3:0]    band_valid,
  input  logic [15:0]   band_count,    // lane i in bits 4i+3..4i
  input  logic [3:0]    band_last,
  input  logic [2047:0] band_data,     // lane i in bits 512i+511..512i
  output logic [3:0]    band_take,
  output logic [3:0]    head_next,

  // beats to the east stage
  input  logic          beat_ready,
  output logic          beat_valid,
  output logic          beat_last,
  output logic [3:0]    beat_count,
  output logic [511:0]  beat_data
);

  logic [3:0]   head;                  // lane at the head of the issue order, one-hot
  logic         head_valid;
  logic         head_last;
  logic [511:0] north_data;
  logic [511:0] south_data;
  logic [3:0]   north_count;
  logic [3:0]   south_count;

  // TAKE
  // Every term is a register output, so the bands see the take early in the cycle.
  assign head_valid = |(head & band_valid);
  assign head_last = |(head & band_last);
  assign beat_valid = beat_ready && head_valid;
  assign band_take = beat_ready ? (head & band_valid) : 4'b0000;

  // ISSUE ORDER
  // The head moves on when a row's last beat leaves.
  assign head_next = (beat_valid && head_last) ? {head[2:0], head[3]} : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'b0001;
    end else begin
      head <= head_next;
    end
  end

  // BEAT SELECT
  // The one-hot head picks one band's beat; the two north bands and the two south bands are
  // combined first, so only two beats cross the middle of the partition.
  assign north_data = (band_data[511:0] & {512{head[0]}}) | (band_data[1023:512] & {512{head[1]}});
  assign south_data = (band_data[1535:1024] & {512{head[2]}}) | (band_data[2047:1536] & {512{head[3]}});
  assign north_count = (band_count[3:0] & {4{head[0]}}) | (band_count[7:4] & {4{head[1]}});
  assign south_count = (band_count[11:8] & {4{head[2]}}) | (band_count[15:12] & {4{head[3]}});

  assign beat_data = north_data | south_data;
  assign beat_count = north_count | south_count;
  assign beat_last = head_last;

  // CHECKS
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
      assert (head == 4'b0001 || head == 4'b0010 || head == 4'b0100 || head == 4'b1000);
    end
  end

endmodule

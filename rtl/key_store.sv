// Key memory of the partition: eight 256x64 macros, the read and refill
// write schedule, the refill hold register and the 512-bit key register.
// A read loads the address register on the edge after the request and the
// macros read on the following edge. A refill beat is written straight from
// the input register, unless the macros read on that edge: then it waits in
// the hold register and is written on the next edge, together with the beat
// behind it, which goes to other macros at the same key address.
module key_store
  import selenge_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        read_request,
  input  logic [KEY_ADDRESS_BITS-1:0] read_address,
  input  logic                        refill_valid,
  input  logic [KEY_ADDRESS_BITS-1:0] refill_address,
  input  logic [BEAT_BITS-1:0]        refill_beat,
  input  logic [REFILL_BITS-1:0]      refill_data,
  output logic [KEY_BITS-1:0]         key
);

  localparam int GROUPS = KEY_MACROS / 2;

  logic                        reading;
  logic                        read_done;
  logic [KEY_ADDRESS_BITS-1:0] address;
  logic                        hold_valid;
  logic [KEY_ADDRESS_BITS-1:0] hold_address;
  logic [BEAT_BITS-1:0]        hold_beat;
  logic [REFILL_BITS-1:0]      hold_data;
  logic                        hold_load;
  logic                        hold_clock;
  logic [KEY_MACROS-1:0]       write_direct;
  logic [KEY_MACROS-1:0]       write_held;
  logic [KEY_MACROS-1:0]       macro_enable;
  logic [KEY_MACROS-1:0]       macro_write;
  logic [KEY_ADDRESS_BITS-1:0] macro_address;
  logic [MACRO_BITS-1:0]       macro_data [KEY_MACROS];
  logic [MACRO_BITS-1:0]       macro_read [KEY_MACROS];
  logic [GROUPS-1:0]           key_clock;

  // Read address register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_done <= 1'b0;
    end else begin
      reading <= read_request;
      read_done <= reading;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request) begin
      address <= read_address;
    end
  end

  // Refill hold register
  assign hold_load = refill_valid & reading;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (hold_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_address <= refill_address;
    hold_beat <= refill_beat;
    hold_data <= refill_data;
  end

  // Macro enables and data; beat b goes to macros 2b and 2b+1
  always_comb begin
    for (int macro = 0; macro < KEY_MACROS; macro++) begin
      write_direct[macro] = refill_valid & ~reading & (refill_beat == BEAT_BITS'(macro / 2));
      write_held[macro] = hold_valid & (hold_beat == BEAT_BITS'(macro / 2));
      macro_enable[macro] = reading | write_direct[macro] | write_held[macro];
      macro_write[macro] = write_direct[macro] | write_held[macro];
      macro_data[macro] = write_held[macro] ? hold_data[(macro % 2) * MACRO_BITS +: MACRO_BITS] : refill_data[(macro % 2) * MACRO_BITS +: MACRO_BITS];
    end
  end

  always_comb begin
    if (reading) begin
      macro_address = address;
    end else if (hold_valid) begin
      macro_address = hold_address;
    end else begin
      macro_address = refill_address;
    end
  end

  // Macros
  key_ram u_key_ram_0 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address),
    .write_data   (macro_data[0]),
    .read_data    (macro_read[0])
  );

  key_ram u_key_ram_1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address),
    .write_data   (macro_data[1]),
    .read_data    (macro_read[1])
  );

  key_ram u_key_ram_2 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address),
    .write_data   (macro_data[2]),
    .read_data    (macro_read[2])
  );

  key_ram u_key_ram_3 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address),
    .write_data   (macro_data[3]),
    .read_data    (macro_read[3])
  );

  key_ram u_key_ram_4 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[4]),
    .write_enable (macro_write[4]),
    .address      (macro_address),
    .write_data   (macro_data[4]),
    .read_data    (macro_read[4])
  );

  key_ram u_key_ram_5 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[5]),
    .write_enable (macro_write[5]),
    .address      (macro_address),
    .write_data   (macro_data[5]),
    .read_data    (macro_read[5])
  );

  key_ram u_key_ram_6 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[6]),
    .write_enable (macro_write[6]),
    .address      (macro_address),
    .write_data   (macro_data[6]),
    .read_data    (macro_read[6])
  );

  key_ram u_key_ram_7 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .enable       (macro_enable[7]),
    .write_enable (macro_write[7]),
    .address      (macro_address),
    .write_data   (macro_data[7]),
    .read_data    (macro_read[7])
  );

  // Key register, one clock gate per macro pair (g, g+4)
  for (genvar group = 0; group < GROUPS; group++) begin : g_key_group
    logic [MACRO_BITS-1:0] low_word;
    logic [MACRO_BITS-1:0] high_word;

    clock_gate u_key_gate (
      .clock       (clock),
      .enable      (read_done | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (key_clock[group])
    );

    always_ff @(posedge key_clock[group]) begin
      low_word <= macro_read[group];
      high_word <= macro_read[group + GROUPS];
    end

    assign key[group * MACRO_BITS +: MACRO_BITS] = low_word;
    assign key[(group + GROUPS) * MACRO_BITS +: MACRO_BITS] = high_word;
  end

endmodule

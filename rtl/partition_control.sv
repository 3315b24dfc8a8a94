// Row and chunk sequencing of a pass. A start loads the address of row 0
// into the key store on the next edge; every CHUNKS cycles after that the
// next row follows, until the last row of the half has been requested. The
// chunk counter runs in step with the top's chunk sequencer: chunk c of a row
// sits in the query input register CHUNKS cycles apart per row, starting the
// cycle after the key register is loaded.
module partition_control
  import selenge_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        start,
  input  logic                        half,
  output logic                        read_request,
  output logic [KEY_ADDRESS_BITS-1:0] read_address,
  output logic                        chunk_valid,
  output logic [CHUNK_BITS-1:0]       chunk_index,
  output logic [HEAD_CHUNK_BITS-1:0]  key_select [COLUMN_GROUPS],
  output logic                        chunk_valid_next
);

  logic                  active;
  logic                  pass_half;
  logic [ROW_BITS-1:0]   row;
  logic [CHUNK_BITS-1:0] phase;
  logic                  last_phase;
  logic                  last_row;
  logic                  read_issued;
  logic                  read_done;
  logic                  last_chunk;

  assign last_phase = phase == CHUNK_BITS'(CHUNKS - 1);
  assign last_row = row == ROW_BITS'(ROWS - 1);

  // Row requests
  assign read_request = start | (active & last_phase & ~last_row);
  assign read_address = start ? {half, ROW_BITS'(0)} : {pass_half, row + ROW_BITS'(1)};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active & last_phase & last_row) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      pass_half <= half;
      row <= '0;
      phase <= '0;
    end else if (active) begin
      phase <= phase + CHUNK_BITS'(1);
      if (last_phase) begin
        row <= row + ROW_BITS'(1);
      end
    end
  end

  // Key store read timing: address register, macro read, key register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_done <= read_issued;
    end
  end

  // Chunk sequence, aligned with the query input register
  assign last_chunk = chunk_index == CHUNK_BITS'(CHUNKS - 1);
  assign chunk_valid_next = read_done | (chunk_valid & ~last_chunk);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= chunk_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (read_done) begin
      chunk_index <= '0;
    end else if (chunk_valid) begin
      chunk_index <= chunk_index + CHUNK_BITS'(1);
    end
  end

  // Key half select, one copy for each column group's multiplexers
  always_ff @(posedge clock) begin
    for (int group = 0; group < COLUMN_GROUPS; group++) begin
      if (read_done) begin
        key_select[group] <= '0;
      end else if (chunk_valid) begin
        key_select[group] <= key_select[group] + HEAD_CHUNK_BITS'(1);
      end
    end
  end

endmodule

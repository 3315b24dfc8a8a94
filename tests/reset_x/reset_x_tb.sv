// Control outputs of the slice stay 0 or 1 from shortly after reset, through traffic and a core reset
`timescale 1ns/10ps
module reset_x_tb;

  localparam int KEY_BEATS = 2048;
  localparam int RESET_ROW = 60;
  localparam int CORE_CHECK_FROM = 8;
  localparam int FABRIC_CHECK_FROM = 4;
  localparam int MOST_CORE_CYCLES = 12000;
  localparam int REPORTED = 8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  logic         west_valid = 1'b0;
  logic         west_kind = 1'b0;
  logic         west_last = 1'b0;
  logic [255:0] west_data = '0;
  wire          west_ready;
  wire          west_query_credit;
  wire          east_valid;
  wire          east_last;
  wire  [247:0] east_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  wire          ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [21:0]  scan_out;

  // One slave on the bus, so it drives the bus's ready
  assign ahb_hready = ahb_hreadyout;

  selenge_idx dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .ahb_hresetn       (ahb_hresetn),
    .west_valid        (west_valid),
    .west_kind         (west_kind),
    .west_last         (west_last),
    .west_data         (west_data),
    .west_ready        (west_ready),
    .west_query_credit (west_query_credit),
    .east_valid        (east_valid),
    .east_last         (east_last),
    .east_data         (east_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .scan_in           (22'd0),
    .scan_out          (scan_out)
  );

  // Output checks, sampled mid-cycle

  int  core_cycle = 0;
  int  fabric_cycle = 0;
  bit  core_checking = 1'b0;
  bit  fabric_checking = 1'b0;
  int  core_samples = 0;
  int  fabric_samples = 0;
  int  unknowns = 0;
  int  list_beats = 0;
  int  lists = 0;
  string phase = "both resets";

  task automatic report_unknown(input string name, input logic value, input string clock, input int cycle);
    if (unknowns < REPORTED) begin
      $display("FAIL reset_x: %s is %b at %s cycle %0d (%s)", name, value, clock, cycle, phase);
    end
    unknowns++;
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checking) begin
      core_samples++;
      if ($isunknown(west_ready)) report_unknown("west_ready", west_ready, "core", core_cycle);
      if ($isunknown(west_query_credit)) report_unknown("west_query_credit", west_query_credit, "core", core_cycle);
      if ($isunknown(east_valid)) report_unknown("east_valid", east_valid, "core", core_cycle);
      if ($isunknown(east_last)) report_unknown("east_last", east_last, "core", core_cycle);
      if (east_valid === 1'b1) list_beats++;
      if (east_valid === 1'b1 && east_last === 1'b1) lists++;
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (fabric_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout, "fabric", fabric_cycle);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp, "fabric", fabric_cycle);
    end
  end

  // West traffic

  task automatic send_beat(input logic kind, input logic last, input logic [255:0] data);
    west_valid = 1'b1;
    west_kind = kind;
    west_last = last;
    west_data = data;
    while (west_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    west_valid = 1'b0;
  endtask

  task automatic refill();
    logic [255:0] data;
    for (int beat = 0; beat < KEY_BEATS; beat++) begin
      for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom;
      send_beat(1'b0, beat == KEY_BEATS - 1, data);
    end
  endtask

  // Weights of 1.0 and 0.5, swap set, query values random
  task automatic swap_query(input logic [4:0] tile);
    logic [255:0] data;
    while (west_query_credit !== 1'b1) @(negedge core_clk);
    data = '0;
    data[15:0] = 16'h3F80;
    data[31:16] = 16'h3F00;
    data[36:32] = tile;
    data[37] = 1'b1;
    send_beat(1'b1, 1'b0, data);
    for (int beat = 1; beat < 5; beat++) begin
      for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom;
      send_beat(1'b1, beat == 4, data);
    end
  endtask

  // Register reads in the background: ID, STATUS and an unmapped word
  bit ahb_running = 1'b1;

  task automatic ahb_read(input logic [11:0] address);
    @(negedge fabric_clk);
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (3) @(negedge fabric_clk);
  endtask

  initial begin
    wait (fabric_checking);
    while (ahb_running) begin
      ahb_read(12'h000);
      ahb_read(12'h004);
      ahb_read(12'h100);
      repeat (20) @(negedge fabric_clk);
    end
  end

  initial begin : timeout
    wait (core_cycle >= MOST_CORE_CYCLES);
    $display("FAIL reset_x: the sequence did not finish in %0d core cycles (%s)", MOST_CORE_CYCLES, phase);
    $error("reset_x: time-out");
    $finish;
  end

  // Sequence

  initial begin
    fork
      begin
        repeat (CORE_CHECK_FROM) @(negedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (FABRIC_CHECK_FROM) @(negedge fabric_clk);
        fabric_checking = 1'b1;
      end
    join
    repeat (20) @(negedge core_clk);
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    phase = "first refill";
    refill();
    phase = "first swap query";
    swap_query(5'd1);

    // First key read 6 edges after the last query beat, then one row every 4
    phase = "first pass";
    repeat (6 + 4 * RESET_ROW) @(negedge core_clk);
    phase = "core reset in mid-pass";
    $display("core reset at core cycle %0d, about row %0d of the pass", core_cycle, RESET_ROW);
    core_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;

    phase = "second refill";
    refill();
    phase = "second swap query";
    swap_query(5'd2);
    phase = "second pass";
    repeat (6 + 512 + 40) @(negedge core_clk);
    ahb_running = 1'b0;

    $display("checked %0d core and %0d fabric cycles, %0d list beats, %0d lists", core_samples, fabric_samples,
             list_beats, lists);
    if (unknowns != 0) begin
      $display("FAIL reset_x: %0d samples of a control output were unknown", unknowns);
      $error("reset_x: unknown control output");
    end else if (lists != 1 || list_beats != 2) begin
      $display("FAIL reset_x: %0d lists in %0d beats, expected exactly the second pass's list", lists, list_beats);
      $error("reset_x: traffic did not run as planned");
    end else begin
      $display("PASS reset_x: every control output 0 or 1 in %0d core and %0d fabric cycles", core_samples,
               fabric_samples);
    end
    $finish;
  end

endmodule

// Selenge-IDX slice: the top's own units and the 2x4 array of score partitions.
// Partition p sits in column p / 2, in the north row when p is even. Its refill beats come on
// the north or south bus, and its query chunks straight from the one broadcast register.
module selenge_idx (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         ahb_hresetn,

    input  logic         west_valid,
    input  logic         west_kind,
    input  logic         west_last,
    input  logic [255:0] west_data,
    output logic         west_ready,
    output logic         west_query_credit,

    output logic         east_valid,
    output logic         east_last,
    output logic [247:0] east_data,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic         ahb_hready,
    input  logic [31:0]  ahb_hwdata,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic [21:0]  scan_in,
    output logic [21:0]  scan_out
);

    // Core reset tree

    logic       core_reset_sync_n;
    logic       reset_west;
    logic       reset_query;
    logic       reset_router;
    logic       reset_pass;
    logic       reset_collect;
    logic       reset_list;
    logic       reset_partition;
    logic [7:0] partition_reset_n;

    reset_sync u_reset_sync (
        .core_clk    (core_clk),
        .reset_in_n  (core_rst_n),
        .reset_out_n (core_reset_sync_n)
    );

    // One register per group of units, and one more for each partition
    always_ff @(posedge core_clk) begin
        reset_west <= ~core_reset_sync_n;
        reset_query <= ~core_reset_sync_n;
        reset_router <= ~core_reset_sync_n;
        reset_pass <= ~core_reset_sync_n;
        reset_collect <= ~core_reset_sync_n;
        reset_list <= ~core_reset_sync_n;
        reset_partition <= ~core_reset_sync_n;
    end

    always_ff @(posedge core_clk) begin
        partition_reset_n <= {8{~reset_partition}};
    end

    // West port

    logic         active_has_tile;
    logic         active_half;
    logic         first_read;
    logic         swap_start;
    logic         refill_complete;
    logic         swap_hold;
    logic         query_accept;
    logic         query_swap;
    logic [4:0]   query_tile;
    logic [255:0] beat_data;
    logic [4:0]   query_write;
    logic         key_write;
    logic [10:0]  key_index;
    logic [5:0]   error_event;

    west_port u_west_port (
        .core_clk          (core_clk),
        .core_reset        (reset_west),
        .reset_ahead       (~core_reset_sync_n),
        .scan_en           (scan_en),
        .west_valid        (west_valid),
        .west_kind         (west_kind),
        .west_last         (west_last),
        .west_data         (west_data),
        .west_ready        (west_ready),
        .west_query_credit (west_query_credit),
        .active_has_tile   (active_has_tile),
        .first_read        (first_read),
        .swap_start        (swap_start),
        .refill_complete   (refill_complete),
        .swap_hold         (swap_hold),
        .query_accept      (query_accept),
        .query_swap        (query_swap),
        .query_tile        (query_tile),
        .beat_data         (beat_data),
        .query_write       (query_write),
        .key_write         (key_write),
        .key_index         (key_index),
        .error_event       (error_event)
    );

    // Pass control

    logic       pass_start;
    logic       pass_half;
    logic [4:0] pass_tile;
    logic       transfer;
    logic       pass_running;

    pass_control u_pass_control (
        .core_clk        (core_clk),
        .core_reset      (reset_pass),
        .query_accept    (query_accept),
        .query_swap      (query_swap),
        .query_tile      (query_tile),
        .pass_start      (pass_start),
        .pass_half       (pass_half),
        .pass_tile       (pass_tile),
        .transfer        (transfer),
        .first_read      (first_read),
        .swap_start      (swap_start),
        .active_half     (active_half),
        .active_has_tile (active_has_tile),
        .pass_running    (pass_running)
    );

    // Query buffer and broadcast

    logic [255:0] chunk;
    logic [15:0]  weight;
    logic         chunk_valid;
    logic         query_start;
    logic         query_half;
    logic [255:0] query_chunk;
    logic [15:0]  query_weight;

    query_buffer u_query_buffer (
        .core_clk    (core_clk),
        .core_reset  (reset_query),
        .scan_en     (scan_en),
        .beat_data   (beat_data),
        .query_write (query_write),
        .transfer    (transfer),
        .chunk       (chunk),
        .weight      (weight),
        .chunk_valid (chunk_valid)
    );

    query_broadcast u_query_broadcast (
        .core_clk     (core_clk),
        .core_reset   (reset_query),
        .scan_en      (scan_en),
        .pass_start   (pass_start),
        .pass_half    (pass_half),
        .chunk        (chunk),
        .weight       (weight),
        .chunk_valid  (chunk_valid),
        .query_start  (query_start),
        .query_half   (query_half),
        .query_chunk  (query_chunk),
        .query_weight (query_weight)
    );

    // Refill router

    logic [3:0]   north_valid;
    logic [7:0]   north_address;
    logic [1:0]   north_beat;
    logic [127:0] north_data;
    logic [3:0]   south_valid;
    logic [7:0]   south_address;
    logic [1:0]   south_beat;
    logic [127:0] south_data;

    refill_router u_refill_router (
        .core_clk      (core_clk),
        .core_reset    (reset_router),
        .scan_en       (scan_en),
        .beat_data     (beat_data),
        .key_write     (key_write),
        .key_index     (key_index),
        .refill_half   (~active_half),
        .refill_drop   (error_event[1]),
        .north_valid   (north_valid),
        .north_address (north_address),
        .north_beat    (north_beat),
        .north_data    (north_data),
        .south_valid   (south_valid),
        .south_address (south_address),
        .south_beat    (south_beat),
        .south_data    (south_data)
    );

    // Partitions

    logic [7:0]   score_valid;
    logic [127:0] score_value;
    logic [15:0]  partition_scan_out;

    // The top's own chains, 16 to 21, are stitched in layout
    assign scan_out[15:0] = partition_scan_out;
    assign scan_out[21:16] = 6'd0;

    score_partition u_partition_0 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[0]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (north_valid[0]),
        .refill_address (north_address),
        .refill_beat    (north_beat),
        .refill_data    (north_data),
        .score_valid    (score_valid[0]),
        .score_value    (score_value[15:0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (partition_scan_out[1:0])
    );

    score_partition u_partition_1 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[1]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (south_valid[0]),
        .refill_address (south_address),
        .refill_beat    (south_beat),
        .refill_data    (south_data),
        .score_valid    (score_valid[1]),
        .score_value    (score_value[31:16]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (partition_scan_out[3:2])
    );

    score_partition u_partition_2 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[2]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (north_valid[1]),
        .refill_address (north_address),
        .refill_beat    (north_beat),
        .refill_data    (north_data),
        .score_valid    (score_valid[2]),
        .score_value    (score_value[47:32]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (partition_scan_out[5:4])
    );

    score_partition u_partition_3 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[3]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (south_valid[1]),
        .refill_address (south_address),
        .refill_beat    (south_beat),
        .refill_data    (south_data),
        .score_valid    (score_valid[3]),
        .score_value    (score_value[63:48]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (partition_scan_out[7:6])
    );

    score_partition u_partition_4 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[4]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (north_valid[2]),
        .refill_address (north_address),
        .refill_beat    (north_beat),
        .refill_data    (north_data),
        .score_valid    (score_valid[4]),
        .score_value    (score_value[79:64]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:8]),
        .scan_out       (partition_scan_out[9:8])
    );

    score_partition u_partition_5 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[5]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (south_valid[2]),
        .refill_address (south_address),
        .refill_beat    (south_beat),
        .refill_data    (south_data),
        .score_valid    (score_valid[5]),
        .score_value    (score_value[95:80]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:10]),
        .scan_out       (partition_scan_out[11:10])
    );

    score_partition u_partition_6 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[6]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (north_valid[3]),
        .refill_address (north_address),
        .refill_beat    (north_beat),
        .refill_data    (north_data),
        .score_valid    (score_valid[6]),
        .score_value    (score_value[111:96]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13:12]),
        .scan_out       (partition_scan_out[13:12])
    );

    score_partition u_partition_7 (
        .core_clk       (core_clk),
        .core_rst_n     (partition_reset_n[7]),
        .query_start    (query_start),
        .query_half     (query_half),
        .query_chunk    (query_chunk),
        .query_weight   (query_weight),
        .refill_valid   (south_valid[3]),
        .refill_address (south_address),
        .refill_beat    (south_beat),
        .refill_data    (south_data),
        .score_valid    (score_valid[7]),
        .score_value    (score_value[127:112]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:14]),
        .scan_out       (partition_scan_out[15:14])
    );
    // Score collection, sort and merge

    logic         batch_valid;
    logic         batch_first;
    logic         batch_last;
    logic [247:0] batch_entries;
    logic         sorted_valid;
    logic         sorted_first;
    logic         sorted_last;
    logic [247:0] sorted_entries;
    logic         list_valid;
    logic [495:0] list_entries;
    logic         list_sent;

    score_collect u_score_collect (
        .core_clk      (core_clk),
        .core_reset    (reset_collect),
        .scan_en       (scan_en),
        .score_valid   (score_valid),
        .score_value   (score_value),
        .pass_tile     (pass_tile),
        .batch_valid   (batch_valid),
        .batch_first   (batch_first),
        .batch_last    (batch_last),
        .batch_entries (batch_entries)
    );

    batch_sorter u_batch_sorter (
        .core_clk       (core_clk),
        .core_reset     (reset_collect),
        .scan_en        (scan_en),
        .batch_valid    (batch_valid),
        .batch_first    (batch_first),
        .batch_last     (batch_last),
        .batch_entries  (batch_entries),
        .sorted_valid   (sorted_valid),
        .sorted_first   (sorted_first),
        .sorted_last    (sorted_last),
        .sorted_entries (sorted_entries)
    );

    topk_merger u_topk_merger (
        .core_clk       (core_clk),
        .core_reset     (reset_list),
        .scan_en        (scan_en),
        .sorted_valid   (sorted_valid),
        .sorted_first   (sorted_first),
        .sorted_last    (sorted_last),
        .sorted_entries (sorted_entries),
        .list_valid     (list_valid),
        .list_entries   (list_entries)
    );

    east_port u_east_port (
        .core_clk     (core_clk),
        .core_reset   (reset_list),
        .scan_en      (scan_en),
        .list_valid   (list_valid),
        .list_entries (list_entries),
        .east_valid   (east_valid),
        .east_last    (east_last),
        .east_data    (east_data),
        .list_sent    (list_sent)
    );

    // Registers and crossings

    logic [5:0]  status_core;
    logic [5:0]  status;
    logic [5:0]  error_set;
    logic [31:0] pass_count;
    logic [31:0] list_count;

    assign status_core[0] = active_half;
    assign status_core[1] = active_has_tile;
    assign status_core[2] = refill_complete;
    assign status_core[3] = pass_running;
    assign status_core[4] = reset_pass;
    assign status_core[5] = swap_hold;

    register_sync u_register_sync (
        .core_clk     (core_clk),
        .core_reset   (reset_pass),
        .scan_en      (scan_en),
        .error_event  (error_event),
        .status_core  (status_core),
        .pass_started (pass_start),
        .list_sent    (list_sent),
        .fabric_clk   (fabric_clk),
        .ahb_hresetn  (ahb_hresetn),
        .status       (status),
        .error_set    (error_set),
        .pass_count   (pass_count),
        .list_count   (list_count)
    );

    ahb_regs u_ahb_regs (
        .fabric_clk    (fabric_clk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .status        (status),
        .error_set     (error_set),
        .pass_count    (pass_count),
        .list_count    (list_count)
    );

endmodule

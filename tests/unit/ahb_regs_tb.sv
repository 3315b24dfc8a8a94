// Unit bench of the AHB-Lite register file against a model of its map
module ahb_regs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [31:0] IDENTIFIER = 32'h5E1D_0001;

    logic        fabric_clk = 1'b0;
    logic        ahb_hresetn;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic        ahb_hready;
    logic [31:0] ahb_hwdata;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [5:0]  status;
    logic [5:0]  error_set;
    logic [31:0] pass_count;
    logic [31:0] list_count;

    always #1.25 fabric_clk = ~fabric_clk;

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

    int errors = 0;

    // HREADY: our own response during our data phase, else another slave's
    logic ours_pending = 1'b0;
    logic other_ready = 1'b1;

    assign ahb_hready = ours_pending ? ahb_hreadyout : other_ready;

    // ------------------------------------------------------------ Model

    logic [5:0]  error_model = '0;
    logic        phase_valid = 1'b0;
    logic        phase_write;
    logic        phase_mapped;
    logic [9:0]  phase_word;
    logic [31:0] phase_read;
    int          phase_cycle;
    logic        reset_seen = 1'b0;
    int          reads_checked = 0;
    int          writes_done = 0;
    int          error_responses = 0;

    function automatic logic [31:0] register_value(logic [9:0] word);
        case (word)
            10'd0: return IDENTIFIER;
            10'd1: return {26'd0, status};
            10'd2: return {26'd0, error_model};
            10'd3: return pass_count;
            10'd4: return list_count;
            default: return 32'd0;
        endcase
    endfunction

    // Outputs before each edge are checked against the data phase in progress
    always @(posedge fabric_clk) begin
        logic        expect_ready;
        logic        expect_resp;
        logic        phase_ends;
        logic [5:0]  clear;
        logic        transfer;
        logic [31:0] read_now;
        if (ahb_hresetn !== 1'b1) begin
            if (reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                $error("HREADYOUT %b HRESP %b in reset", ahb_hreadyout, ahb_hresp);
                errors++;
            end
            reset_seen = 1'b1;
            error_model = '0;
            phase_valid = 1'b0;
            ours_pending <= 1'b0;
        end else begin
            // Response of the data phase in progress
            expect_ready = 1'b1;
            expect_resp = 1'b0;
            if (phase_valid && !phase_mapped) begin
                expect_ready = phase_cycle != 0;
                expect_resp = 1'b1;
            end
            if (ahb_hreadyout !== expect_ready || ahb_hresp !== expect_resp) begin
                $error("HREADYOUT %b HRESP %b, expected %b %b", ahb_hreadyout, ahb_hresp, expect_ready, expect_resp);
                errors++;
            end
            phase_ends = phase_valid && expect_ready;
            clear = '0;
            if (phase_ends) begin
                if (!phase_write && phase_mapped) begin
                    if (ahb_hrdata !== phase_read) begin
                        $error("read of word %0d gave %h, expected %h", phase_word, ahb_hrdata, phase_read);
                        errors++;
                    end
                    reads_checked++;
                end
                if (phase_write && phase_mapped && phase_word == 10'd2) begin
                    clear = ahb_hwdata[5:0];
                end
                if (phase_write) begin
                    writes_done++;
                end
                if (!phase_mapped) begin
                    error_responses++;
                end
                phase_valid = 1'b0;
            end else if (phase_valid) begin
                phase_cycle++;
            end

            // A new address phase reads the registers as they stand
            transfer = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1;
            read_now = register_value(ahb_haddr[11:2]);
            if (transfer) begin
                phase_valid = 1'b1;
                phase_write = ahb_hwrite;
                phase_word = ahb_haddr[11:2];
                phase_mapped = ahb_haddr[11:2] <= 10'd4;
                phase_read = read_now;
                phase_cycle = 0;
            end
            if (ahb_hready === 1'b1) begin
                ours_pending <= transfer;
            end

            // Set wins over the clear at the same edge
            error_model = (error_model & ~clear) | error_set;
        end
    end

    // The register file itself follows the model
    always @(posedge fabric_clk) begin
        #0.01;
        if (ahb_hresetn === 1'b1 && u_ahb_regs.error !== error_model) begin
            $error("ERROR register %b, model %b", u_ahb_regs.error, error_model);
            errors++;
        end
    end

    // ------------------------------------------------------------ Master

    task automatic step();
        @(posedge fabric_clk);
        #0.1;
    endtask

    // One transfer, address phase then data phase, waiting on HREADY
    task automatic transfer(logic write, logic [11:0] address, logic [31:0] data, logic [1:0] kind = 2'b10);
        ahb_hsel <= 1'b1;
        ahb_haddr <= address;
        ahb_htrans <= kind;
        ahb_hwrite <= write;
        ahb_hsize <= 3'($urandom_range(2));
        step();
        while (ahb_hready !== 1'b1) begin
            step();
        end
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= data;
        step();
        while (ahb_hready !== 1'b1) begin
            step();
        end
    endtask

    // ------------------------------------------------------------ Sequence

    initial begin
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        status = 6'b010101;
        error_set = '0;
        pass_count = 32'd7;
        list_count = 32'd5;

        // In reset: a transfer and events are ignored
        step();
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b0;
        ahb_haddr <= 12'h100;
        error_set <= 6'b111111;
        repeat (3) begin
            step();
        end
        error_set <= '0;

        // The address phase ending at the first edge out of reset is taken
        ahb_hresetn <= 1'b1;
        transfer(1'b0, 12'h000, 32'h0);
        if (ahb_hrdata !== IDENTIFIER) begin
            $error("first read after reset gave %h", ahb_hrdata);
            errors++;
        end

        // Set, read back, clear, and a set at the same edge as the clear
        error_set <= 6'b100101;
        step();
        error_set <= '0;
        transfer(1'b0, 12'h008, 32'h0);
        transfer(1'b1, 12'h008, 32'h0000_0004);
        transfer(1'b0, 12'h008, 32'h0);
        ahb_hsel <= 1'b1;
        ahb_haddr <= 12'h008;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        step();
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= 32'h0000_003F;
        error_set <= 6'b000001;
        step();
        error_set <= '0;
        transfer(1'b0, 12'h008, 32'h0);

        // A read whose address phase ends at the edge that sets a bit
        ahb_hsel <= 1'b1;
        ahb_haddr <= 12'h008;
        ahb_htrans <= 2'b11;
        ahb_hwrite <= 1'b0;
        error_set <= 6'b010000;
        step();
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        error_set <= '0;
        step();
        transfer(1'b0, 12'h008, 32'h0);

        // Unmapped read and write, writes to read-only registers, IDLE and BUSY
        transfer(1'b0, 12'h014, 32'h0);
        transfer(1'b1, 12'hFFC, 32'hFFFF_FFFF);
        transfer(1'b1, 12'h000, 32'h1234_5678);
        transfer(1'b1, 12'h004, 32'h0);
        transfer(1'b1, 12'h00C, 32'h0);
        transfer(1'b1, 12'h008, 32'hFFFF_FFFF, 2'b01);
        transfer(1'b1, 12'h008, 32'hFFFF_FFFF, 2'b00);
        transfer(1'b0, 12'h00F, 32'h0);
        transfer(1'b0, 12'h012, 32'h0);

        // Back-to-back random traffic with wait states of other slaves
        for (int n = 0; n < 4000; n++) begin
            if ($urandom_range(9) == 0) begin
                error_set <= 6'($urandom) & 6'($urandom);
            end else begin
                error_set <= '0;
            end
            if ($urandom_range(19) == 0) begin
                status <= 6'($urandom);
                pass_count <= $urandom;
                list_count <= $urandom;
            end
            other_ready <= $urandom_range(3) != 0;
            if (ahb_hready === 1'b1 || ahb_hresp === 1'b1) begin
                ahb_hsel <= $urandom_range(5) != 0;
                ahb_htrans <= 2'($urandom);
                ahb_hwrite <= 1'($urandom);
                ahb_hsize <= 3'($urandom_range(2));
                if ($urandom_range(7) == 0) begin
                    ahb_haddr <= 12'($urandom);
                end else begin
                    ahb_haddr <= {7'd0, 3'($urandom_range(4)), 2'($urandom)};
                end
            end
            ahb_hwdata <= $urandom;
            if (n == 2500) begin
                ahb_hresetn <= 1'b0;
            end
            if (n == 2503) begin
                ahb_hresetn <= 1'b1;
            end
            step();
        end
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        repeat (4) begin
            step();
        end

        if (reads_checked < 500 || error_responses < 50) begin
            $error("only %0d reads and %0d error responses", reads_checked, error_responses);
            errors++;
        end
        $display("reads %0d, writes %0d, error responses %0d", reads_checked, writes_done, error_responses);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100us;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule

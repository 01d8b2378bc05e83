// Fill of the tile buffer.
// Each read beat is written into the four banks of its row parity, one word per bank. When the box
// starts on an odd column, each beat's last pixel is carried into the next beat to complete its
// first word, and a row that ends on the carried pixel gets one more write of that word alone.
// A half that holds a complete box takes no further beats until the stepper releases it.

module wrp_fill (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          scan_en,

    input  wire          bd_push,
    output wire          bd_full,
    input  wire          bd_half,
    input  wire [4:0]    bd_yr,
    input  wire [6:0]    bd_xoff,
    input  wire [4:0]    bd_wlim,
    input  wire          bd_box_last,

    input  wire          m_axi_rvalid,
    output wire          m_axi_rready,
    // Bits 31:30 of each pixel container are not used.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0]  m_axi_rdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]    m_axi_rresp,
    input  wire          m_axi_rlast,

    output reg  [7:0]    bank_wen,
    output wire [55:0]   bank_waddr,
    output wire [511:0]  bank_wdata,

    output reg  [1:0]    box_ready,
    input  wire          box_release,
    input  wire          box_release_half,
    output reg           axi_error
);

    // Burst descriptors

    reg  [3:0]   desc_write_ptr;
    reg  [3:0]   desc_read_ptr;
    reg  [4:0]   desc_count;
    wire [303:0] desc_entries;

    wire [18:0] desc_in = {bd_box_last, bd_wlim, bd_xoff, bd_yr, bd_half};

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_desc
            wire       entry_gclk;
            reg [18:0] entry_data;

            wrp_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (bd_push & (desc_write_ptr == entry)),
                .scan_en (scan_en),
                .gclk    (entry_gclk)
            );

            always @(posedge entry_gclk) begin
                entry_data <= desc_in;
            end

            assign desc_entries[19*entry +: 19] = entry_data;
        end
    endgenerate

    wire [18:0] desc_head = desc_entries[19*desc_read_ptr +: 19];

    // Current burst

    reg          cur_valid;
    reg          cur_extra;
    reg          cur_half;
    reg          cur_parity;
    reg  [5:0]   cur_row_base;
    reg  [6:0]   cur_xoff;
    reg  [4:0]   cur_wlim;
    reg          cur_box_last;
    reg          done_pending;
    reg          done_half;

    wire half_busy = box_ready[cur_half] | (done_pending & (done_half == cur_half));

    assign m_axi_rready = cur_valid & ~cur_extra & ~half_busy;

    wire accept = m_axi_rvalid & m_axi_rready;
    wire write_cycle = accept | cur_extra;

    // Word columns of this beat
    // Beat lane k is box column xoff + k, so the beat's first word column is xoff >>> 1 and it
    // lands in bank column (xoff >>> 1) mod 4. A word is written only if its column is in the box.

    wire [6:0] first_word = {cur_xoff[6], cur_xoff[6:1]};
    wire [1:0] phase = first_word[1:0];
    wire odd_origin = cur_xoff[0];
    wire [6:0] carry_word = first_word + 7'd4;
    wire need_extra = odd_origin & (carry_word <= {2'b00, cur_wlim});
    wire burst_end = accept & m_axi_rlast;
    wire cur_retire = (burst_end & ~need_extra) | cur_extra;
    wire box_complete = cur_retire & cur_box_last;
    wire cur_load = (~cur_valid | cur_retire) & (desc_write_ptr != desc_read_ptr);

    // desc_count holds every burst not yet retired, the current one included. The scheduler
    // loads its address register only below 15, so at most 16 are ever outstanding.
    assign bd_full = (desc_count >= 5'd15);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            desc_write_ptr <= 4'd0;
            desc_read_ptr <= 4'd0;
            desc_count <= 5'd0;
        end else begin
            if (bd_push) begin
                desc_write_ptr <= desc_write_ptr + 4'd1;
            end
            if (cur_load) begin
                desc_read_ptr <= desc_read_ptr + 4'd1;
            end
            if (bd_push & ~cur_retire) begin
                desc_count <= desc_count + 5'd1;
            end else if (~bd_push & cur_retire) begin
                desc_count <= desc_count - 5'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cur_valid <= 1'b0;
            cur_extra <= 1'b0;
        end else begin
            if (cur_load) begin
                cur_valid <= 1'b1;
            end else if (cur_retire) begin
                cur_valid <= 1'b0;
            end
            cur_extra <= burst_end & need_extra;
        end
    end

    always @(posedge core_clk) begin
        if (cur_load) begin
            cur_half <= desc_head[0];
            cur_parity <= desc_head[1];
            cur_row_base <= {desc_head[5:2], 2'b00} + {2'b00, desc_head[5:2]};
            cur_xoff <= desc_head[12:6];
            cur_wlim <= desc_head[17:13];
            cur_box_last <= desc_head[18];
        end else if (accept) begin
            cur_xoff <= cur_xoff + 7'd8;
        end
    end

    // Pixels of the beat

    wire [29:0] pixel0 = m_axi_rdata[29:0];
    wire [29:0] pixel1 = m_axi_rdata[61:32];
    wire [29:0] pixel2 = m_axi_rdata[93:64];
    wire [29:0] pixel3 = m_axi_rdata[125:96];
    wire [29:0] pixel4 = m_axi_rdata[157:128];
    wire [29:0] pixel5 = m_axi_rdata[189:160];
    wire [29:0] pixel6 = m_axi_rdata[221:192];
    wire [29:0] pixel7 = m_axi_rdata[253:224];

    reg  [29:0]  carry_pixel;

    wire carry_gclk;

    wrp_clock_gate u_carry_gate (
        .clk     (core_clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (carry_gclk)
    );

    always @(posedge carry_gclk) begin
        carry_pixel <= pixel7;
    end

    // Word j of the beat holds pixels 2j and 2j + 1 for an even origin, and pixels 2j - 1 and 2j
    // for an odd one, where pixel -1 is the carried pixel. The extra write is word 0 alone, and
    // we zero its upper half so no bus value left over from an idle cycle reaches the bank.
    wire [119:0] even_pixels = {pixel6, pixel4, pixel2, pixel0};
    wire [119:0] odd_pixels = {pixel7, pixel5, pixel3, pixel1};
    wire [119:0] prior_pixels = {pixel5, pixel3, pixel1, carry_pixel};

    // Bank column writes

    reg  [59:0]  write_data0;
    reg  [59:0]  write_data1;
    reg  [59:0]  write_data2;
    reg  [59:0]  write_data3;
    reg  [6:0]   write_addr0;
    reg  [6:0]   write_addr1;
    reg  [6:0]   write_addr2;
    reg  [6:0]   write_addr3;

    wire [3:0]   column_enable;
    wire [239:0] column_data;
    wire [27:0]  column_addr;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : gen_column
            localparam [1:0] COLUMN = column;
            wire [1:0]  word = COLUMN - phase;
            wire [6:0]  word_col = first_word + {5'd0, word};
            wire        in_box = ~word_col[6] & (word_col <= {2'b00, cur_wlim});
            wire        allowed = cur_extra ? (word == 2'd0) : 1'b1;
            wire [29:0] lower = odd_origin ? prior_pixels[30*word +: 30] : even_pixels[30*word +: 30];
            wire [29:0] upper = odd_origin ? (even_pixels[30*word +: 30] & {30{~cur_extra}}) : odd_pixels[30*word +: 30];

            assign column_enable[column] = write_cycle & in_box & allowed;
            assign column_data[60*column +: 60] = {upper, lower};
            assign column_addr[7*column +: 7] = {cur_half, cur_row_base + {3'd0, word_col[4:2]}};
        end
    endgenerate

    wire write_gclk;

    wrp_clock_gate u_write_gate (
        .clk     (core_clk),
        .enable  (write_cycle),
        .scan_en (scan_en),
        .gclk    (write_gclk)
    );

    always @(posedge write_gclk) begin
        write_data0 <= column_data[59:0];
        write_data1 <= column_data[119:60];
        write_data2 <= column_data[179:120];
        write_data3 <= column_data[239:180];
        write_addr0 <= column_addr[6:0];
        write_addr1 <= column_addr[13:7];
        write_addr2 <= column_addr[20:14];
        write_addr3 <= column_addr[27:21];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            bank_wen <= 8'd0;
        end else begin
            bank_wen <= {column_enable & {4{cur_parity}}, column_enable & {4{~cur_parity}}};
        end
    end

    // Both row parities of a bank column share one data and address register, since a cycle
    // writes one parity only.
    assign bank_waddr = {write_addr3, write_addr2, write_addr1, write_addr0,
                         write_addr3, write_addr2, write_addr1, write_addr0};
    assign bank_wdata = {4'd0, write_data3, 4'd0, write_data2, 4'd0, write_data1, 4'd0, write_data0,
                         4'd0, write_data3, 4'd0, write_data2, 4'd0, write_data1, 4'd0, write_data0};

    // Box ready
    // A box is ready from the cycle after its last bank write, and stays so until its release.

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            done_pending <= 1'b0;
            box_ready <= 2'b00;
            axi_error <= 1'b0;
        end else begin
            done_pending <= box_complete;
            if (done_pending) begin
                box_ready[done_half] <= 1'b1;
            end
            if (box_release) begin
                box_ready[box_release_half] <= 1'b0;
            end
            axi_error <= accept & (m_axi_rresp != 2'b00);
        end
    end

    always @(posedge core_clk) begin
        if (box_complete) begin
            done_half <= cur_half;
        end
    end

endmodule

// Self-checking top-level testbench of the warp resampler wrp
`timescale 1ns/1ps

module wrp_tb;

  // Bench constants
  localparam int MAX_BEATS = 131072;
  localparam int MAX_SCRIPT = 4096;
  localparam int BEATS_PER_TILE = 128;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.731;
  localparam int AXI_LATENCY = 64;
  localparam int MAX_OUTSTANDING = 16;
  localparam int AHB_MAX_WAIT = 12;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int DONE_WINDOW = 4;
  localparam real DRIVE_DELAY = 0.1;
  localparam real MIN_PIXELS_PER_LANE_CYCLE = 0.8;
  localparam logic [47:0] SCRIPT_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] SCRIPT_UNREAD = 48'hEEEE_EEEE_EEEE;

  // Register map
  localparam logic [13:0] REG_CTRL = 14'h000;
  localparam logic [13:0] REG_STATUS = 14'h004;
  localparam logic [13:0] REG_CORE_STATUS = 14'h008;
  localparam logic [13:0] REG_FRAME = 14'h010;
  localparam logic [13:0] REG_AXI = 14'h014;
  localparam logic [13:0] MESH_BASE = 14'h1000;

  // STATUS and CORE_STATUS bits
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_COPY_BUSY = 2;
  localparam int CORE_FRAME_BUSY = 0;
  localparam int CORE_EYE = 1;
  localparam int CORE_AXI_ERROR = 2;
  localparam int CORE_OVERRUN = 3;
  localparam int CORE_BOX_OVERFLOW = 4;
  localparam int CORE_CONFIG_VALID = 5;
  localparam int CORE_STREAM_STALL = 6;

  // Configurations: the case as written, and a cropped frame with other AXI attributes
  localparam int CFG_CASE = 0;
  localparam int CFG_CROP = 1;
  localparam int CFG_NONE = -1;

  // Region swap expected at a frame start
  localparam int SWAP_MUST = 0;
  localparam int SWAP_NEVER = 1;
  localparam int SWAP_EITHER = 2;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // AXI4 read master
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 2'b00;
  logic m_axi_rlast = 1'b0;

  // AXI4-Stream out
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [3:0] m_axis_tuser;

  // Sideband
  logic sb_frame_start = 1'b0;
  logic sb_eye = 1'b0;
  logic sb_region_swap;
  logic sb_frame_done;

  // AHB-Lite slave
  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Scan, idle in functional use
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The AHB-Lite bus has this one slave, so its own hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

  wrp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sb_frame_start(sb_frame_start),
    .sb_eye(sb_eye),
    .sb_region_swap(sb_region_swap),
    .sb_frame_done(sb_frame_done),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "ref";
  string second_case = "";
  int unsigned seed = 1;
  real period_ns = 1.0;

  // Random numbers
  // We keep our own xorshift generator seeded from +seed, because srandom has no effect in Verilator.
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Verdict
  int failures = 0;

  function automatic void fail(input string reason);
    if (failures == 0)
      $display("BENCH FAIL %s: %s (at %0t ps)", test_name, reason, $time);
    failures++;
    $finish;
  endfunction

  // Core cycle count
  int cycle = 0;
  int watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------------------
  // Test case files

  logic [135:0] expected_beats [0:MAX_BEATS-1];
  logic [3:0] group_cycles [0:MAX_BEATS-1];
  logic [47:0] script [0:MAX_SCRIPT-1];
  logic [31:0] frame_info [0:3];
  int script_length;
  logic case_eye;
  int case_beats;
  int case_model_cycles;
  int case_tiles;

  // Last value that the script writes to each register and mesh part
  logic [31:0] register_value [0:1023];
  bit register_written [0:1023];
  logic [31:0] mesh_value [0:1023];
  bit mesh_written [0:1023];

  // Configuration registers, in address order
  int config_offsets [26] = '{
    'h010, 'h014, 'h020, 'h024, 'h028, 'h030, 'h034, 'h038,
    'h040, 'h044, 'h048, 'h04C, 'h050, 'h054, 'h058,
    'h060, 'h064, 'h068, 'h06C, 'h070, 'h074, 'h078,
    'h080, 'h084, 'h090, 'h094
  };

  // Addresses that no register uses
  int unlisted_offsets [18] = '{
    'h00C, 'h018, 'h01C, 'h02C, 'h03C, 'h05C, 'h07C, 'h088, 'h08C,
    'h098, 'h09C, 'h0FC, 'h100, 'h800, 'hFFC, 'h2000, 'h2FF0, 'h3FFC
  };

  function automatic logic [31:0] register_mask(input int offset);
    case (offset)
      'h010: return 32'h0000_3F3F;
      'h014: return 32'h0000_007F;
      'h020, 'h024, 'h028: return 32'h0FFF_0FFF;
      'h030, 'h034, 'h038: return 32'h000F_FFE0;
      'h040, 'h060: return 32'h0000_3F7F;
      'h044, 'h04C, 'h054, 'h064, 'h06C, 'h074: return 32'hFFFF_FFE0;
      'h048, 'h050, 'h058, 'h068, 'h070, 'h078: return 32'h0000_00FF;
      'h080, 'h084, 'h090, 'h094: return 32'h3F3F_3F3F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Frame geometry and AXI attributes of each configuration
  int config_tiles_x [2];
  int config_tiles_y [2];
  int config_beats [2];
  logic [6:0] config_axi [2];

  // Plane layout of each eye, from the script
  longint plane_base [2][3];
  longint plane_stride [3];
  int plane_width [3];
  int plane_height [3];

  task automatic read_case();
    string folder;
    string path;
    int index;
    int offset;
    logic [15:0] address;
    logic [31:0] frame_register;

    folder = {"tests/cases/", case_name, "/"};
    foreach (frame_info[i])
      frame_info[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected_beats[i] = '1;
      group_cycles[i] = 4'd0;
    end
    for (int i = 0; i < MAX_SCRIPT; i++)
      script[i] = SCRIPT_UNREAD;
    for (int i = 0; i < 1024; i++) begin
      register_value[i] = '0;
      register_written[i] = 0;
      mesh_value[i] = '0;
      mesh_written[i] = 0;
    end

    // Load the four files
    path = {folder, "frame.hex"};
    if (!file_exists(path))
      fail({"missing test case file ", path});
    $readmemh(path, frame_info);
    path = {folder, "ahb.hex"};
    if (!file_exists(path))
      fail({"missing test case file ", path});
    $readmemh(path, script);
    path = {folder, "expect.hex"};
    if (!file_exists(path))
      fail({"missing test case file ", path});
    $readmemh(path, expected_beats);
    path = {folder, "groups.hex"};
    if (!file_exists(path))
      fail({"missing test case file ", path});
    $readmemh(path, group_cycles);

    // Frame summary
    if (frame_info[0] > 1)
      fail($sformatf("%sframe.hex: eye %0d is not 0 or 1", folder, frame_info[0]));
    case_eye = frame_info[0][0];
    case_beats = int'(frame_info[1]);
    case_model_cycles = int'(frame_info[2]);
    case_tiles = int'(frame_info[3]);
    if (frame_info[3] == '1 || case_tiles < 1 || case_beats != case_tiles * BEATS_PER_TILE || case_beats > MAX_BEATS)
      fail($sformatf("%sframe.hex: %0d beats do not fit %0d tiles", folder, case_beats, case_tiles));

    // Script of AHB writes
    script_length = -1;
    for (int i = 0; i < MAX_SCRIPT && script_length < 0; i++) begin
      if (script[i] == SCRIPT_END)
        script_length = i;
      else if (script[i] == SCRIPT_UNREAD)
        fail($sformatf("%sahb.hex: no end line after %0d writes", folder, i));
    end
    if (script_length < 0)
      fail($sformatf("%sahb.hex: more than %0d writes", folder, MAX_SCRIPT));
    for (int i = 0; i < script_length; i++) begin
      address = script[i][47:32];
      if (address[15:14] != 2'b00 || address[1:0] != 2'b00)
        fail($sformatf("%sahb.hex line %0d: address 0x%h is outside the AHB window", folder, i + 1, address));
      index = int'(address[11:2]);
      if (address[12]) begin
        mesh_value[index] = script[i][31:0];
        mesh_written[index] = 1;
      end else begin
        register_value[index] = script[i][31:0];
        register_written[index] = 1;
      end
    end
    foreach (config_offsets[i]) begin
      offset = config_offsets[i];
      if (!register_written[offset >> 2])
        fail($sformatf("%sahb.hex: register 0x%03h is never written", folder, offset));
    end
    if (script[script_length - 1] != {16'h0000, 32'h0000_0001})
      fail($sformatf("%sahb.hex: the last write is not the commit", folder));

    // Stream and group files
    for (int i = 0; i < case_beats; i++) begin
      if (expected_beats[i][135:133] != 3'b000)
        fail($sformatf("%sexpect.hex: line %0d is missing or malformed", folder, i + 1));
      if (group_cycles[i] < 4'd1 || group_cycles[i] > 4'd4)
        fail($sformatf("%sgroups.hex: line %0d is missing or out of range", folder, i + 1));
    end
    if (case_beats < MAX_BEATS && expected_beats[case_beats] != '1)
      fail($sformatf("%sexpect.hex: more lines than the %0d beats of frame.hex", folder, case_beats));

    // Configurations
    frame_register = register_value['h010 >> 2];
    config_tiles_x[CFG_CASE] = int'(frame_register[5:0]);
    config_tiles_y[CFG_CASE] = int'(frame_register[13:8]);
    config_axi[CFG_CASE] = register_value['h014 >> 2][6:0];
    if (config_tiles_x[CFG_CASE] * config_tiles_y[CFG_CASE] != case_tiles)
      fail($sformatf("%sahb.hex: FRAME gives %0d x %0d tiles, frame.hex %0d", folder,
                     config_tiles_x[CFG_CASE], config_tiles_y[CFG_CASE], case_tiles));
    config_tiles_x[CFG_CROP] = config_tiles_x[CFG_CASE] > 1 ? config_tiles_x[CFG_CASE] - 1 : 1;
    config_tiles_y[CFG_CROP] = config_tiles_y[CFG_CASE] > 1 ? config_tiles_y[CFG_CASE] - 1 : 1;
    config_axi[CFG_CROP] = config_axi[CFG_CASE] ^ 7'h7F;
    foreach (config_beats[c])
      config_beats[c] = config_tiles_x[c] * config_tiles_y[c] * BEATS_PER_TILE;

    // Planes
    for (int s = 0; s < 3; s++) begin
      plane_width[s] = int'(register_value[('h020 >> 2) + s][11:0]);
      plane_height[s] = int'(register_value[('h020 >> 2) + s][27:16]);
      plane_stride[s] = longint'(register_value[('h030 >> 2) + s][19:5]) * 32;
      for (int e = 0; e < 2; e++)
        plane_base[e][s] = longint'({register_value[(('h048 + 'h20 * e) >> 2) + 2 * s][7:0],
                                     register_value[(('h044 + 'h20 * e) >> 2) + 2 * s][31:5], 5'b00000});
    end

    $display("case %s: eye %0d, %0d x %0d tiles, %0d beats, %0d AHB writes, model %0d cycles",
             case_name, case_eye, config_tiles_x[CFG_CASE], config_tiles_y[CFG_CASE], case_beats,
             script_length, case_model_cycles);
  endtask

  // Case beat that a configuration's beat shows, the cropped frame being the case's top-left tiles
  function automatic int beat_source(input int configuration, input int beat);
    int tile;
    int tile_x;
    int tile_y;
    tile = beat / BEATS_PER_TILE;
    tile_x = tile % config_tiles_x[configuration];
    tile_y = tile / config_tiles_x[configuration];
    return (tile_y * config_tiles_x[CFG_CASE] + tile_x) * BEATS_PER_TILE + beat % BEATS_PER_TILE;
  endfunction

  function automatic string describe_beat(input logic [135:0] beat);
    return $sformatf("tlast %0d tuser %h tdata %h", beat[132], beat[131:128], beat[127:0]);
  endfunction

  // Source memory content
  function automatic logic [29:0] memory_word(input logic [39:0] address);
    logic [31:0] hash;
    hash = address[33:2] * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA77;
    hash = hash ^ (hash >> 13);
    return hash[29:0];
  endfunction

  function automatic logic [255:0] memory_beat(input logic [39:0] address);
    logic [255:0] beat;
    for (int lane = 0; lane < 8; lane++)
      beat[32 * lane +: 32] = {2'b00, memory_word(address + 40'(4 * lane))};
    return beat;
  endfunction

  // A burst must read columns of one row of one plane of the frame's eye
  function automatic bit burst_in_plane(input logic eye, input logic [39:0] address, input int beats);
    longint offset;
    longint row;
    longint column;
    for (int s = 0; s < 3; s++) begin
      if (plane_stride[s] != 0 && longint'(address) >= plane_base[eye][s]) begin
        offset = longint'(address) - plane_base[eye][s];
        row = offset / plane_stride[s];
        column = (offset % plane_stride[s]) / 4;
        if (row < longint'(plane_height[s]) && column + longint'(8 * beats - 1) <= longint'((plane_width[s] - 1) | 7))
          return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame bookkeeping, shared by the tests and the core-side monitors

  bit frame_open = 0;
  bit frame_complete = 0;
  int frame_old_config = CFG_NONE;
  int frame_new_config = CFG_NONE;
  int frame_alt_config = CFG_NONE;
  int frame_rule = SWAP_EITHER;
  int frame_config = CFG_NONE;
  logic frame_eye = 1'b0;
  int beats_seen = 0;
  int frame_start_cycle = 0;
  real frame_start_time = 0.0;
  int frame_start_hclk_rises = 0;
  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  bit swap_window = 0;
  int swap_count = 0;
  real swap_time = 0.0;
  bit done_pending = 0;
  int done_deadline = 0;
  int frames_done = 0;
  int frame_ar_count = 0;
  logic [6:0] frame_ar_attributes = '0;
  int total_ar_count = 0;

  // Stream sink settings
  bit random_tready = 0;
  int tready_stall = 0;
  bit group_check = 0;
  int groups_checked = 0;
  int row_start_extra = 0;

  // Memory model settings
  bit axi_gaps = 0;
  int error_burst_slave = -1;
  int error_burst_decode = -1;
  int error_beats_sent = 0;

  // ---------------------------------------------------------------------------
  // AXI4 read memory

  typedef struct packed {
    logic [39:0] address;
    logic [7:0] length;
    logic [1:0] response;
    logic [31:0] due;
  } burst_t;

  burst_t bursts [$];
  int burst_beat = 0;
  bit ar_waiting = 0;
  logic [54:0] ar_held = '0;
  int longest_outstanding = 0;

  task automatic accept_burst();
    burst_t burst;
    logic [6:0] attributes;
    int extra;

    if (!frame_open)
      fail($sformatf("AXI read of 0x%h while no frame is running", m_axi_araddr));
    if (bursts.size() >= MAX_OUTSTANDING)
      fail($sformatf("read burst at 0x%h would be the %0d-th outstanding", m_axi_araddr, bursts.size() + 1));
    if (m_axi_araddr[4:0] != 5'd0)
      fail($sformatf("araddr 0x%h is not 32-byte aligned", m_axi_araddr));
    if (m_axi_arlen > 8'd5)
      fail($sformatf("arlen %0d at 0x%h is over 6 beats", m_axi_arlen, m_axi_araddr));
    if (int'(m_axi_araddr[11:0]) + 32 * (int'(m_axi_arlen) + 1) > 4096)
      fail($sformatf("burst at 0x%h of %0d beats crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen + 1));
    if (!burst_in_plane(frame_eye, m_axi_araddr, int'(m_axi_arlen) + 1))
      fail($sformatf("burst at 0x%h of %0d beats is outside the planes of eye %0d", m_axi_araddr,
                     m_axi_arlen + 1, frame_eye));
    attributes = {m_axi_arprot, m_axi_arcache};
    if (frame_ar_count == 0)
      frame_ar_attributes = attributes;
    else if (attributes != frame_ar_attributes)
      fail($sformatf("arprot/arcache changed within a frame: %h then %h", frame_ar_attributes, attributes));
    if (frame_config != CFG_NONE && attributes != config_axi[frame_config])
      fail($sformatf("arprot/arcache %h, configuration gives %h", attributes, config_axi[frame_config]));

    extra = axi_gaps ? random_below(48) : 0;
    burst.address = m_axi_araddr;
    burst.length = m_axi_arlen;
    burst.response = frame_ar_count == error_burst_slave ? 2'b10 :
                     frame_ar_count == error_burst_decode ? 2'b11 : 2'b00;
    burst.due = 32'(cycle + AXI_LATENCY + extra);
    bursts.push_back(burst);
    if (bursts.size() > longest_outstanding)
      longest_outstanding = bursts.size();
    frame_ar_count++;
    total_ar_count++;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // The NoC port shares core_rst_n as its ARESETn and drops every burst
      bursts.delete();
      burst_beat = 0;
      ar_waiting = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rresp <= 2'b00;
    end else begin
      // Address held while waiting
      if (ar_waiting && !(m_axi_arvalid && {m_axi_araddr, m_axi_arlen, m_axi_arprot, m_axi_arcache} == ar_held))
        fail("AR request changed or withdrawn before arready");

      // Data channel
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rresp != 2'b00)
          error_beats_sent++;
        if (m_axi_rlast) begin
          void'(bursts.pop_front());
          burst_beat = 0;
        end else begin
          burst_beat++;
        end
      end

      // Address channel
      if (m_axi_arvalid && m_axi_arready)
        accept_burst();
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      ar_held = {m_axi_araddr, m_axi_arlen, m_axi_arprot, m_axi_arcache};

      // Next beat, in order, one a cycle once due
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (bursts.size() > 0 && cycle + 1 >= int'(bursts[0].due) && !(axi_gaps && random_below(100) < 30)) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= memory_beat(bursts[0].address + 40'(32 * burst_beat));
          m_axi_rresp <= bursts[0].response;
          m_axi_rlast <= burst_beat == int'(bursts[0].length);
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= {8{random32()}};
          m_axi_rresp <= 2'(random32());
          m_axi_rlast <= random32() % 2 == 0;
        end
      end
      m_axi_arready <= axi_gaps ? random_below(100) < 70 : 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream sink and sideband monitor

  int core_reset_edges = 0;
  bit stream_waiting = 0;
  logic [135:0] stream_held = '0;

  // What CORE_STATUS.STREAM_STALL must hold, cleared by core reset and by open_frame
  bit stream_stall_seen = 0;
  int stream_stall_cycles = 0;

  function automatic bit next_tready();
    if (!random_tready)
      return 1;
    if (tready_stall > 0) begin
      tready_stall--;
      return 0;
    end
    if (random_below(400) == 0) begin
      tready_stall = 20 + random_below(160);
      return 0;
    end
    return random_below(100) < 65;
  endfunction

  task automatic take_beat();
    logic [135:0] seen;
    logic [135:0] wanted;
    int source;
    int spacing;
    int in_tile;

    seen = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!frame_open)
      fail($sformatf("stream beat outside a frame: %s", describe_beat(seen)));

    // The swap before the first beat decides the configuration
    if (beats_seen == 0) begin
      if (frame_rule == SWAP_MUST && swap_count == 0)
        fail("frame started without sb_region_swap, but a committed configuration was pending");
      if (frame_rule == SWAP_NEVER && swap_count != 0)
        fail("sb_region_swap at a frame start that had no configuration to apply");
      frame_config = swap_count != 0 ? frame_new_config : frame_old_config;
      // A swap that may apply either of two snapshots: the read attributes tell them apart
      if (swap_count != 0 && frame_alt_config != CFG_NONE && frame_ar_count > 0 &&
          frame_ar_attributes == config_axi[frame_alt_config])
        frame_config = frame_alt_config;
      if (frame_config == CFG_NONE)
        fail("frame ran although no configuration was valid");
      if (frame_ar_count > 0 && frame_ar_attributes != config_axi[frame_config])
        fail($sformatf("arprot/arcache %h, configuration gives %h", frame_ar_attributes, config_axi[frame_config]));
      swap_window = 0;
      first_beat_cycle = cycle;
    end

    source = beat_source(frame_config, beats_seen);
    wanted = expected_beats[source];
    in_tile = beats_seen % BEATS_PER_TILE;
    if (seen != wanted)
      fail($sformatf("beat %0d (tile %0d, row %0d, group %0d; case beat %0d): expected %s, seen %s",
                     beats_seen, beats_seen / BEATS_PER_TILE, in_tile / 8, in_tile % 8, source,
                     describe_beat(wanted), describe_beat(seen)));

    // Within a tile the box is ready and the FIFO drains, so beats leave at the stepper's pace
    if (group_check && in_tile != 0) begin
      spacing = cycle - last_beat_cycle;
      if (in_tile % 8 != 0 && spacing != int'(group_cycles[source]))
        fail($sformatf("group %0d of row %0d of tile %0d took %0d cycles, the anchor rule gives %0d",
                       in_tile % 8, in_tile / 8, beats_seen / BEATS_PER_TILE, spacing, group_cycles[source]));
      if (spacing < int'(group_cycles[source]))
        fail($sformatf("group 0 of row %0d of tile %0d took %0d cycles, the anchor rule gives %0d",
                       in_tile / 8, beats_seen / BEATS_PER_TILE, spacing, group_cycles[source]));
      row_start_extra += spacing - int'(group_cycles[source]);
      groups_checked++;
    end

    beats_seen++;
    last_beat_cycle = cycle;
    if (beats_seen == config_beats[frame_config]) begin
      frame_open = 0;
      frame_complete = 1;
      done_pending = 1;
      done_deadline = cycle + DONE_WINDOW;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges >= 3 &&
          (m_axi_arvalid || m_axi_rready || m_axis_tvalid || sb_region_swap || sb_frame_done))
        fail($sformatf("handshake output active in core reset: arvalid %0d rready %0d tvalid %0d swap %0d done %0d",
                       m_axi_arvalid, m_axi_rready, m_axis_tvalid, sb_region_swap, sb_frame_done));
      // The stream partner resets with the core and the running frame ends
      if (core_reset_edges == 0) begin
        frame_open = 0;
        swap_window = 0;
        done_pending = 0;
      end
      core_reset_edges++;
      stream_waiting = 0;
      stream_stall_seen = 0;
      m_axis_tready <= 1'b0;
    end else begin
      core_reset_edges = 0;

      // Region swap
      if (sb_region_swap) begin
        if (!swap_window)
          fail("sb_region_swap without a frame start that applies a configuration");
        swap_count++;
        if (swap_count > 1)
          fail("sb_region_swap pulsed more than once for one frame start");
        swap_time = $realtime;
      end

      // Stream
      if (stream_waiting && !(m_axis_tvalid && {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata} == stream_held))
        fail("stream beat changed or withdrawn before tready");
      if (m_axis_tvalid && m_axis_tready)
        take_beat();
      stream_waiting = m_axis_tvalid && !m_axis_tready;
      if (stream_waiting) begin
        stream_stall_seen = 1;
        stream_stall_cycles++;
      end
      stream_held = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // Frame done
      if (sb_frame_done) begin
        if (!done_pending)
          fail("sb_frame_done without a frame's last beat");
        done_pending = 0;
        frames_done++;
      end
      if (done_pending && cycle > done_deadline)
        fail($sformatf("no sb_frame_done within %0d cycles of the frame's last beat", DONE_WINDOW));

      m_axis_tready <= next_tready();
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite monitor: response protocol and the longest wait

  bit ahb_data_phase = 0;
  bit ahb_error_first = 0;
  int ahb_waits = 0;
  int ahb_longest_wait = 0;
  int ahb_reset_edges = 0;
  int ahb_resets = 0;
  int core_resets = 0;
  int hclk_rises = 0;

  always @(posedge hclk) begin
    hclk_rises++;
    if (!ahb_hresetn) begin
      if (ahb_reset_edges >= 3 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB reset: hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      ahb_reset_edges++;
      ahb_data_phase = 0;
      ahb_error_first = 0;
    end else begin
      ahb_reset_edges = 0;
      if (ahb_data_phase) begin
        if (ahb_error_first && !(ahb_hreadyout && ahb_hresp))
          fail("ERROR response without its second cycle");
        if (!ahb_hreadyout) begin
          ahb_waits++;
          if (ahb_waits > ahb_longest_wait)
            ahb_longest_wait = ahb_waits;
          if (ahb_waits > AHB_MAX_WAIT)
            fail($sformatf("AHB transfer waited over %0d hclk cycles", AHB_MAX_WAIT));
          ahb_error_first = ahb_hresp;
        end else begin
          if (ahb_hresp && !ahb_error_first)
            fail("ERROR response without its first cycle");
          ahb_data_phase = 0;
          ahb_error_first = 0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("AHB idle bus: hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        ahb_data_phase = 1;
        ahb_waits = 0;
      end
    end
  end

  always @(negedge ahb_hresetn)
    ahb_resets++;

  always @(negedge core_rst_n)
    core_resets++;

  real core_release_time = 0.0;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  // Called at a rising edge of hclk: the address phase is driven after DRIVE_DELAY and sampled at the next edge.
  // Tasks drive the DUT a little after the edge, because Verilator lets a nonblocking assignment made by a
  // resumed task reach the always blocks of the same edge.
  task automatic ahb_transfer_now(input bit write, input logic [13:0] address, input logic [2:0] size,
                                  input logic [31:0] write_data, output logic [31:0] read_data,
                                  output bit error);
    int waits;
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = random32();
    @(posedge hclk);
    while (!ahb_hready)
      @(posedge hclk);

    // Idle address signals carry noise, which the slave must ignore
    #(DRIVE_DELAY);
    ahb_hsel = random32() % 4 == 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 14'(random32());
    ahb_hwrite = random32() % 2 == 0;
    ahb_hsize = 3'(random32());
    ahb_hwdata = write ? write_data : random32();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 4 * AHB_MAX_WAIT)
        fail($sformatf("AHB transfer at 0x%h never completed", address));
    end while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error);
    @(posedge hclk);
    ahb_transfer_now(write, address, size, write_data, read_data, error);
  endtask

  task automatic ahb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(1, address, 3'd2, data, ignored, error);
    if (error)
      fail($sformatf("AHB write of 0x%h to 0x%h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 3'd2, '0, data, error);
    if (error)
      fail($sformatf("AHB read of 0x%h got ERROR", address));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [13:0] address, input logic [2:0] size,
                                  input string what);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(write, address, size, random32(), ignored, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%h with hsize %0d got OKAY, ERROR expected", what, write ? "write" : "read",
                     address, size));
  endtask

  task automatic ahb_check(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
  endtask

  task automatic check_config_registers(input string what);
    foreach (config_offsets[i])
      ahb_check(14'(config_offsets[i]), register_value[config_offsets[i] >> 2], 32'hFFFF_FFFF, what);
  endtask

  task automatic check_status(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if (data[bit_index] != value || data[31:3] != '0)
      fail($sformatf("%s: STATUS reads 0x%h, bit %0d should be %0d", what, data, bit_index, value));
  endtask

  // Replays ahb.hex: configuration, mesh words by 32-bit parts, commit
  task automatic load_script();
    for (int i = 0; i < script_length; i++)
      ahb_write(14'(script[i][47:32]), script[i][31:0]);
  endtask

  task automatic write_mesh_word(input int word, input logic [127:0] value);
    for (int part = 0; part < 4; part++)
      ahb_write(MESH_BASE + 14'(16 * word + 4 * part), value[32 * part +: 32]);
  endtask

  task automatic check_mesh_word(input int word, input logic [127:0] value, input string what);
    for (int part = 0; part < 4; part++)
      ahb_check(MESH_BASE + 14'(16 * word + 4 * part), value[32 * part +: 32], 32'hFFFF_FFFF,
                $sformatf("%s, mesh word %0d part %0d", what, word, part));
  endtask

  function automatic logic [127:0] script_mesh_word(input int word);
    return {mesh_value[4 * word + 3], mesh_value[4 * word + 2], mesh_value[4 * word + 1], mesh_value[4 * word]};
  endfunction

  function automatic bit script_has_mesh_word(input int word);
    return mesh_written[4 * word] && mesh_written[4 * word + 3];
  endfunction

  // A mesh word that the script does not use, for tests that overwrite it
  function automatic int spare_mesh_word();
    for (int word = 255; word >= 0; word--)
      if (!mesh_written[4 * word] && !mesh_written[4 * word + 1] && !mesh_written[4 * word + 2] &&
          !mesh_written[4 * word + 3])
        return word;
    return -1;
  endfunction

  function automatic int random_script_mesh_word();
    int word;
    for (int tries = 0; tries < 10000; tries++) begin
      word = random_below(256);
      if (script_has_mesh_word(word))
        return word;
    end
    return -1;
  endfunction

  // The two configurations differ only in FRAME and AXI
  task automatic write_config(input int configuration);
    ahb_write(REG_FRAME, {18'd0, 6'(config_tiles_y[configuration]), 2'b00, 6'(config_tiles_x[configuration])});
    ahb_write(REG_AXI, {25'd0, config_axi[configuration]});
  endtask

  task automatic commit_config(input int configuration);
    write_config(configuration);
    ahb_write(REG_CTRL, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Core-side stimulus

  task automatic open_frame(input int old_config, input int new_config, input int rule);
    frame_old_config = old_config;
    frame_new_config = new_config;
    frame_alt_config = CFG_NONE;
    frame_rule = rule;
    frame_config = CFG_NONE;
    frame_eye = case_eye;
    beats_seen = 0;
    frame_complete = 0;
    swap_count = 0;
    frame_ar_count = 0;
    frame_open = 1;
    swap_window = 1;
    stream_stall_seen = 0;
  endtask

  // Drives sb_frame_start for one cycle, with sb_eye valid only then
  task automatic pulse_frame_start(input logic eye);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    sb_frame_start = 1'b1;
    sb_eye = eye;
    @(posedge core_clk);
    frame_start_cycle = cycle;
    frame_start_time = $realtime;
    frame_start_hclk_rises = hclk_rises;
    #(DRIVE_DELAY);
    sb_frame_start = 1'b0;
    sb_eye = random32() % 2 == 0;
  endtask

  task automatic wait_frame(input string what);
    int limit;
    limit = cycle + 40 * config_beats[CFG_CASE] + 20000;
    while (!frame_complete || done_pending) begin
      @(posedge core_clk);
      if (cycle > limit)
        fail($sformatf("%s: frame not finished, %0d beats seen, %0d region swaps, %0d reads issued", what,
                       beats_seen, swap_count, frame_ar_count));
    end
  endtask

  task automatic run_frame(input int old_config, input int new_config, input int rule, input string what);
    $display("cycle %0d: %s", cycle, what);
    open_frame(old_config, new_config, rule);
    pulse_frame_start(case_eye);
    wait_frame(what);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_beats(input int count);
    while (beats_seen < count && frame_open)
      @(posedge core_clk);
  endtask

  // Core reset seen at the given number of core_clk edges, from the next one
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  // AHB reset asserted now, at any point of the hclk cycle, and released after an hclk edge
  task automatic ahb_reset_async(input int cycles);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  // AHB reset from the next hclk edge, released so that the next edge is the first one out of reset
  task automatic ahb_reset_aligned();
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  // A frame start that the core must drop or ignore: no swap, beat or read may follow
  task automatic expect_no_frame(input int cycles, input string what);
    if (frame_open)
      fail({what, ": a frame is still expected"});
    pulse_frame_start(case_eye);
    wait_core(cycles);
  endtask

  task automatic check_core_status(input logic [6:0] expected, input logic [6:0] mask, input string what);
    logic [31:0] data;
    wait_core(24);
    ahb_read(REG_CORE_STATUS, data);
    if ((data[6:0] & mask) != (expected & mask) || data[31:7] != '0)
      fail($sformatf("%s: CORE_STATUS reads 0x%02h, expected 0x%02h under mask 0x%02h", what, data, expected, mask));
  endtask

  function automatic logic [6:0] core_status_after(input bit axi_error, input bit overrun);
    logic [6:0] status;
    status = '0;
    status[CORE_STREAM_STALL] = stream_stall_seen;
    status[CORE_CONFIG_VALID] = 1'b1;
    status[CORE_BOX_OVERFLOW] = case_name == "gaze";
    status[CORE_OVERRUN] = overrun;
    status[CORE_AXI_ERROR] = axi_error;
    status[CORE_EYE] = case_eye;
    return status;
  endfunction

  // With no valid configuration only these two bits are defined
  localparam logic [6:0] INVALID_MASK = 7'b0100001;

  // After a core reset every bit but the eye is defined
  localparam logic [6:0] RESET_MASK = 7'b1111101;

  task automatic power_on();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
      end
    join
    wait_core(8);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Reference frame at full memory rate: bit-exact, and the throughput figure
  task automatic test_workload();
    int cycles;
    real figure;
    real model_figure;

    power_on();
    load_script();
    check_status(STATUS_PENDING, 1, "after the commit");
    group_check = 1;
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "workload frame");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the workload frame");

    cycles = last_beat_cycle - frame_start_cycle;
    figure = real'(case_beats) / real'(cycles);
    model_figure = real'(case_beats) / real'(case_model_cycles);
    $display("workload: %0d beats in %0d cycles from sb_frame_start to the last beat", case_beats, cycles);
    $display("workload: model estimate %0d cycles, %0.4f pixels per lane per cycle; bench/model cycles %0.3f",
             case_model_cycles, model_figure, real'(cycles) / real'(case_model_cycles));
    $display("workload: %0d groups timed, %0d extra cycles at row starts", groups_checked, row_start_extra);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE pixels_per_lane_cycle %0.4f", figure);
    if (figure < MIN_PIXELS_PER_LANE_CYCLE)
      fail($sformatf("%0.4f pixels per lane per cycle, the specification's minimum is %0.2f", figure,
                     MIN_PIXELS_PER_LANE_CYCLE));
  endtask

  task automatic expect_stall_seen(input string what);
    if (!stream_stall_seen)
      fail($sformatf("%s: tready never held a valid beat", what));
  endtask

  // CORE_STATUS read in mid-frame, with the frame busy
  task automatic check_stall_in_frame(input logic expected, input string what);
    logic [31:0] data;
    ahb_read(REG_CORE_STATUS, data);
    if (!frame_open)
      fail($sformatf("%s: the frame ended before CORE_STATUS was read", what));
    if (!data[CORE_FRAME_BUSY] || data[CORE_STREAM_STALL] != expected || data[31:7] != '0)
      fail($sformatf("%s: CORE_STATUS reads 0x%02h, STREAM_STALL should be %0d", what, data, expected));
  endtask

  // Random tready with long stalls, random arready, rvalid gaps and extra latency
  task automatic test_backpressure();
    power_on();
    load_script();
    random_tready = 1;
    axi_gaps = 1;
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame under back-pressure");
    expect_stall_seen("first frame under back-pressure");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the first frame");
    for (int frame = 1; frame < 4; frame++) begin
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, $sformatf("frame %0d under back-pressure", frame));
      expect_stall_seen("frame under back-pressure");
      check_core_status(core_status_after(0, 0), 7'h7F, "after a frame under back-pressure");
    end

    // STREAM_STALL is cleared when the next frame is taken, not when it ends
    random_tready = 0;
    wait_core(500);
    check_core_status(core_status_after(0, 0), 7'h7F, "before a frame without back-pressure");
    $display("cycle %0d: frame without back-pressure", cycle);
    open_frame(CFG_CASE, CFG_NONE, SWAP_NEVER);
    pulse_frame_start(case_eye);
    fork
      wait_frame("frame without back-pressure");
      begin
        wait_beats(256);
        check_stall_in_frame(0, "frame without back-pressure");
      end
    join
    check_core_status(core_status_after(0, 0), 7'h7F, "after a frame without back-pressure");

    // A core reset clears STREAM_STALL
    random_tready = 1;
    $display("cycle %0d: frame under back-pressure, cut by a core reset", cycle);
    open_frame(CFG_CASE, CFG_NONE, SWAP_NEVER);
    pulse_frame_start(case_eye);
    wait_beats(1024);
    expect_stall_seen("frame before the core reset");
    wait_core(24);
    check_stall_in_frame(1, "frame under back-pressure");
    core_reset(CORE_RESET_CYCLES);
    if (frame_complete)
      fail("the frame completed although the core reset came first");
    check_core_status(7'h00, RESET_MASK, "after a core reset in a frame under back-pressure");
    random_tready = 0;
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame after the core reset");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the frame that followed the core reset");
    $display("backpressure: %0d cycles with a valid beat held by tready", stream_stall_cycles);
  endtask

  // Frame of the case with the group timing checked, then frames of it under back-pressure
  task automatic test_frame();
    power_on();
    load_script();
    random_tready = 0;
    axi_gaps = 0;
    group_check = 1;
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the frame");
    $display("frame: %0d groups timed, %0d extra cycles at row starts, %0d reads, longest outstanding %0d",
             groups_checked, row_start_extra, total_ar_count, longest_outstanding);
    group_check = 0;
    random_tready = 1;
    axi_gaps = 1;
    for (int frame = 1; frame < 7; frame++)
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, $sformatf("frame %0d under back-pressure", frame));
    check_core_status(core_status_after(0, 0), 7'h7F, "after the frames under back-pressure");
  endtask

  // Register read-back, mesh parts, unlisted addresses, access sizes, working set against active set
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [127:0] first_word;
    logic [127:0] second_word;
    int offset;
    int spare;
    int word;

    power_on();
    check_status(STATUS_PENDING, 0, "after reset");
    check_status(STATUS_CORE_IN_RESET, 0, "after reset");
    check_status(STATUS_COPY_BUSY, 0, "after reset");
    check_core_status(7'h00, INVALID_MASK, "before any commit");

    // Script and full read-back
    load_script();
    check_status(STATUS_PENDING, 1, "after the commit");
    foreach (config_offsets[i]) begin
      offset = config_offsets[i];
      ahb_check(14'(offset), register_value[offset >> 2], register_mask(offset), "script read-back");
      ahb_check(14'(offset), 32'd0, ~register_mask(offset), "bits not listed");
    end
    for (int i = 0; i < 1024; i++)
      if (mesh_written[i])
        ahb_check(MESH_BASE + 14'(4 * i), mesh_value[i], 32'hFFFF_FFFF, $sformatf("mesh part %0d", i));

    // Random, all-ones and all-zeros patterns in every register
    for (int pass = 0; pass < 3; pass++) begin
      foreach (config_offsets[i]) begin
        offset = config_offsets[i];
        value = pass == 0 ? random32() : pass == 1 ? 32'hFFFF_FFFF : 32'h0000_0000;
        ahb_write(14'(offset), value);
        ahb_check(14'(offset), value & register_mask(offset), 32'hFFFF_FFFF, $sformatf("pattern %0d", pass));
      end
    end
    foreach (config_offsets[i])
      ahb_write(14'(config_offsets[i]), register_value[config_offsets[i] >> 2]);

    // Unlisted addresses read 0 and ignore writes
    foreach (unlisted_offsets[i]) begin
      ahb_write(14'(unlisted_offsets[i]), random32() | 32'h1);
      ahb_check(14'(unlisted_offsets[i]), 32'd0, 32'hFFFF_FFFF, "unlisted address");
    end
    check_config_registers("after writes to unlisted addresses");

    // Mesh staging: the RAM word changes only with part 3
    spare = spare_mesh_word();
    if (spare < 0)
      fail("the case uses every mesh word, none is spare");
    first_word = {random32(), random32(), random32(), random32()};
    second_word = {random32(), random32(), random32(), random32()};
    write_mesh_word(spare, first_word);
    check_mesh_word(spare, first_word, "whole word");
    for (int part = 0; part < 3; part++)
      ahb_write(MESH_BASE + 14'(16 * spare + 4 * part), second_word[32 * part +: 32]);
    check_mesh_word(spare, first_word, "parts 0 to 2 staged");

    // Access sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_expect_error(1, MESH_BASE + 14'(16 * spare + 12), 3'(size), "mesh part 3");
      ahb_expect_error(0, MESH_BASE + 14'(16 * spare + 4), 3'(size), "mesh part 1");
      ahb_expect_error(1, REG_FRAME, 3'(size), "FRAME");
      ahb_expect_error(0, REG_FRAME, 3'(size), "FRAME");
      ahb_expect_error(1, 14'h084, 3'(size), "EYE0_MID");
      ahb_expect_error(0, REG_STATUS, 3'(size), "STATUS");
    end
    check_mesh_word(spare, first_word, "after ERROR writes of part 3");
    check_config_registers("after ERROR writes");
    ahb_write(MESH_BASE + 14'(16 * spare + 12), second_word[127:96]);
    check_mesh_word(spare, second_word, "part 3 written");

    // Frame with the script's mesh, while software reads and rewrites its words and changes the working set
    group_check = 1;
    open_frame(CFG_NONE, CFG_CASE, SWAP_MUST);
    pulse_frame_start(case_eye);
    fork
      wait_frame("frame with AHB traffic");
      begin
        wait_beats(1);
        ahb_read(REG_CORE_STATUS, data);
        if (!data[CORE_FRAME_BUSY] || data[CORE_EYE] != case_eye || !data[CORE_CONFIG_VALID])
          fail($sformatf("CORE_STATUS reads 0x%02h during a frame of eye %0d", data, case_eye));
        for (int i = 0; i < 16 && frame_open; i++) begin
          word = random_script_mesh_word();
          check_mesh_word(word, script_mesh_word(word), "during a frame");
          write_mesh_word(word, script_mesh_word(word));
        end
        foreach (config_offsets[i])
          ahb_write(14'(config_offsets[i]), random32());
      end
    join
    check_core_status(core_status_after(0, 0), 7'h7F, "after the frame");
    check_status(STATUS_PENDING, 0, "after the frame took the commit");

    // A commit of an access size other than 32 bits does nothing
    ahb_expect_error(1, REG_CTRL, 3'd0, "CTRL");
    ahb_expect_error(1, REG_CTRL, 3'd1, "CTRL");
    check_status(STATUS_PENDING, 0, "after ERROR commits");

    // Without a commit the frame keeps the active configuration, whatever the working set holds
    run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "frame without a commit");
    foreach (config_offsets[i])
      ahb_write(14'(config_offsets[i]), register_value[config_offsets[i] >> 2]);

    // The second of two commits replaces the first
    commit_config(CFG_CROP);
    commit_config(CFG_CASE);
    check_status(STATUS_PENDING, 1, "after two commits");
    run_frame(CFG_CASE, CFG_CASE, SWAP_MUST, "frame after two commits");
    commit_config(CFG_CROP);
    run_frame(CFG_CASE, CFG_CROP, SWAP_MUST, "cropped frame");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the cropped frame");
    $display("registers: %0d groups timed", groups_checked);
  endtask

  // SLVERR and DECERR beats are used as received and flag AXI_ERROR until the next frame
  task automatic test_axi_error();
    int errors_before;

    power_on();
    load_script();
    error_burst_slave = 1 + random_below(8);
    error_burst_decode = error_burst_slave + 2 + random_below(8);
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame with error responses");
    if (frame_ar_count <= error_burst_decode || error_beats_sent == 0)
      fail($sformatf("the frame issued %0d bursts, too few to inject errors at %0d and %0d", frame_ar_count,
                     error_burst_slave, error_burst_decode));
    check_core_status(core_status_after(1, 0), 7'h7F, "after SLVERR and DECERR");
    error_burst_slave = -1;
    error_burst_decode = -1;
    run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "frame after the errors");
    check_core_status(core_status_after(0, 0), 7'h7F, "after a clean frame");

    // Each response code alone must set the flag
    for (int code = 0; code < 2; code++) begin
      errors_before = error_beats_sent;
      if (code == 0)
        error_burst_slave = random_below(16);
      else
        error_burst_decode = random_below(16);
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, code == 0 ? "frame with SLVERR alone" : "frame with DECERR alone");
      if (error_beats_sent == errors_before)
        fail($sformatf("the frame issued %0d bursts, too few to inject an error", frame_ar_count));
      check_core_status(core_status_after(1, 0), 7'h7F, code == 0 ? "after SLVERR alone" : "after DECERR alone");
      error_burst_slave = -1;
      error_burst_decode = -1;
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "clean frame");
      check_core_status(core_status_after(0, 0), 7'h7F, "after a clean frame");
    end
    $display("axi_error: %0d beats with SLVERR or DECERR", error_beats_sent);
  endtask

  // A frame start during a frame is ignored and flags OVERRUN until the next frame
  task automatic test_overrun();
    power_on();
    load_script();
    group_check = 1;
    open_frame(CFG_NONE, CFG_CASE, SWAP_MUST);
    pulse_frame_start(case_eye);
    wait_beats(1 + random_below(config_beats[CFG_CASE] / 2));
    pulse_frame_start(!case_eye);
    wait_beats(config_beats[CFG_CASE] - 64);
    pulse_frame_start(case_eye);
    wait_frame("frame with two more frame starts");
    wait_core(600);
    check_core_status(core_status_after(0, 1), 7'h7F, "after the overrun");
    run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "next frame");
    check_core_status(core_status_after(0, 0), 7'h7F, "after the next frame");
  endtask

  // AHB traffic that tolerates resets: register rewrites, mesh reads and rewrites
  bit traffic_stop = 0;

  task automatic ahb_traffic();
    logic [31:0] data;
    bit error;
    int ahb_before;
    int core_before;
    int offset;
    int word;
    int part;
    real started;

    while (!traffic_stop) begin
      while (!ahb_hresetn)
        @(posedge hclk);
      ahb_before = ahb_resets;
      core_before = core_resets;
      case (random_below(3))
        0: begin
          offset = config_offsets[random_below(26)];
          ahb_transfer(1, 14'(offset), 3'd2, register_value[offset >> 2], data, error);
          if (error && ahb_resets == ahb_before)
            fail($sformatf("register write to 0x%03h got ERROR", offset));
          ahb_transfer(0, 14'(offset), 3'd2, '0, data, error);
          if (ahb_resets == ahb_before && (error || (data & register_mask(offset)) !=
              (register_value[offset >> 2] & register_mask(offset))))
            fail($sformatf("register 0x%03h reads 0x%h, error %0d, during traffic", offset, data, error));
        end
        1: begin
          word = random_script_mesh_word();
          part = random_below(4);
          started = $realtime;
          ahb_transfer(0, MESH_BASE + 14'(16 * word + 4 * part), 3'd2, '0, data, error);
          // The AHB side sees a core reset some cycles late, so ERROR is allowed just after one
          if (ahb_resets == ahb_before && core_resets == core_before && core_rst_n &&
              started - core_release_time > 20.0 && error)
            fail($sformatf("mesh word %0d part %0d read got ERROR with the core running", word, part));
          if (ahb_resets == ahb_before && !error && data != mesh_value[4 * word + part])
            fail($sformatf("mesh word %0d part %0d reads 0x%h with OKAY, expected 0x%h", word, part, data,
                           mesh_value[4 * word + part]));
        end
        default: begin
          // Rewritten whole until no reset cuts the sequence, since the staging register after a reset is not defined
          word = random_script_mesh_word();
          do begin
            while (!ahb_hresetn || !core_rst_n)
              @(posedge hclk);
            ahb_before = ahb_resets;
            core_before = core_resets;
            for (int k = 0; k < 4 && ahb_resets == ahb_before; k++)
              ahb_transfer(1, MESH_BASE + 14'(16 * word + 4 * k), 3'd2, mesh_value[4 * word + k], data, error);
          end while (ahb_resets != ahb_before || core_resets != core_before || error);
        end
      endcase
    end
  endtask

  // Mesh read racing a core reset: OKAY with the word, or ERROR, within the wait limit
  task automatic mesh_read_racing_reset();
    logic [31:0] data;
    bit error;
    int word;
    word = random_script_mesh_word();
    ahb_transfer(0, MESH_BASE + 14'(16 * word), 3'd2, '0, data, error);
    if (!error && data != mesh_value[4 * word])
      fail($sformatf("mesh read racing a core reset returned 0x%h with OKAY, word holds 0x%h", data,
                     mesh_value[4 * word]));
  endtask

  // Each reset alone and both together in mid-traffic, then full frames
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int word;
    logic [127:0] junk;

    power_on();
    load_script();
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame");

    // Core reset alone, in the fetch or in the output of a frame, with AHB mesh traffic
    for (int round = 0; round < 3; round++) begin
      open_frame(CFG_CASE, CFG_NONE, SWAP_NEVER);
      pulse_frame_start(case_eye);
      wait_core(10 + random_below(round == 0 ? 100 : config_beats[CFG_CASE] - 60));
      $display("cycle %0d: core reset %0d, %0d cycles into the frame, %0d beats seen, %0d bursts open", cycle,
               round, cycle - frame_start_cycle, beats_seen, bursts.size());
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          repeat (random_below(4)) @(posedge hclk);
          mesh_read_racing_reset();
        end
      join
      if (frame_complete)
        fail("the frame completed although the core reset came first");
      wait_core(random_below(3));
      run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, $sformatf("frame after core reset %0d", round));
      check_status(STATUS_PENDING, 0, "after the frame took the configuration again");
    end

    // Core status and mesh accesses get ERROR while the core is in reset, and write nothing
    core_rst_n = 1'b0;
    data = '0;
    for (int poll = 0; poll < 8 && !data[STATUS_CORE_IN_RESET]; poll++)
      ahb_read(REG_STATUS, data);
    if (!data[STATUS_CORE_IN_RESET])
      fail("STATUS.CORE_IN_RESET stays 0 during a core reset");
    word = random_script_mesh_word();
    junk = {random32(), random32(), random32(), random32()};
    ahb_expect_error(0, REG_CORE_STATUS, 3'd2, "CORE_STATUS in core reset");
    ahb_expect_error(0, MESH_BASE + 14'(16 * word + 8), 3'd2, "mesh read in core reset");
    for (int part = 0; part < 3; part++)
      ahb_write(MESH_BASE + 14'(16 * word + 4 * part), junk[32 * part +: 32]);
    ahb_expect_error(1, MESH_BASE + 14'(16 * word + 12), 3'd2, "mesh part 3 write in core reset");
    ahb_check(REG_FRAME, register_value['h010 >> 2], 32'hFFFF_FFFF, "register read in core reset");
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    for (int poll = 0; poll < 8 && data[STATUS_CORE_IN_RESET]; poll++)
      ahb_read(REG_STATUS, data);
    if (data[STATUS_CORE_IN_RESET])
      fail("STATUS.CORE_IN_RESET stays 1 after the core reset");
    check_mesh_word(word, script_mesh_word(word), "after an ERROR write in core reset");
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame after the long core reset");

    // AHB reset alone, in a frame and in AHB traffic: the frame goes on, the commit is gone
    for (int round = 0; round < 2; round++) begin
      open_frame(CFG_CASE, CFG_NONE, SWAP_NEVER);
      pulse_frame_start(case_eye);
      traffic_stop = 0;
      fork
        begin
          wait_frame($sformatf("frame across AHB reset %0d", round));
          traffic_stop = 1;
        end
        ahb_traffic();
        begin
          wait_core(20 + random_below(config_beats[CFG_CASE] - 60));
          #(0.1 * random_below(25));
          $display("cycle %0d: AHB reset %0d, %0d beats seen", cycle, round, beats_seen);
          ahb_reset_async(AHB_RESET_CYCLES);
        end
      join
      check_status(STATUS_PENDING, 0, "after an AHB reset");
      check_config_registers("working set after an AHB reset");
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "frame after an AHB reset");
    end

    // Long AHB reset around a frame start: the core gives up the copy and runs the whole frame
    // on its active configuration before the AHB side leaves reset
    for (int round = 0; round < 2; round++) begin
      commit_config(CFG_CROP);
      check_status(STATUS_PENDING, 1, "before a long AHB reset");
      open_frame(CFG_CASE, CFG_CROP, SWAP_NEVER);
      if (round == 0) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b0;
        wait_core(20 + random_below(40));
        $display("cycle %0d: frame start in a long AHB reset", cycle);
        pulse_frame_start(case_eye);
      end else begin
        // Asserted before the AHB side's first edge after the start, so it cannot have granted the copy
        pulse_frame_start(case_eye);
        $display("cycle %0d: long AHB reset with the frame start", cycle);
        ahb_hresetn = 1'b0;
      end
      wait_frame($sformatf("frame %0d in a long AHB reset", round));
      if (ahb_hresetn)
        fail("AHB reset released before the frame ended");
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_hresetn = 1'b1;
      check_status(STATUS_PENDING, 0, "after a long AHB reset");
      write_config(CFG_CASE);
      check_config_registers("working set after a long AHB reset");
      run_frame(CFG_CASE, CFG_NONE, SWAP_NEVER, "frame after a long AHB reset");
    end

    // After an AHB reset nothing was committed, so a core reset leaves no valid configuration
    core_reset(CORE_RESET_CYCLES);
    wait_core(2);
    expect_no_frame(400, "frame start with no commit since the AHB reset");
    check_core_status(7'h00, INVALID_MASK, "after a dropped frame start");
    ahb_write(REG_CTRL, 32'd1);
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame after the new commit");

    // Both resets together in mid-traffic
    for (int round = 0; round < 2; round++) begin
      open_frame(CFG_CASE, CFG_NONE, SWAP_NEVER);
      pulse_frame_start(case_eye);
      wait_core(10 + random_below(config_beats[CFG_CASE] - 60));
      $display("cycle %0d: both resets %0d, %0d beats seen", cycle, round, beats_seen);
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          #(0.01);
          ahb_reset_async(AHB_RESET_CYCLES);
        end
      join
      wait_core(16);
      check_status(STATUS_PENDING, 0, "after both resets");
      expect_no_frame(400, "frame start after both resets");
      check_core_status(7'h00, INVALID_MASK, "after both resets");
      ahb_write(REG_CTRL, 32'd1);
      run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, $sformatf("frame after both resets %0d", round));
      check_core_status(core_status_after(0, 0), 7'h7F, "after both resets and a frame");
    end
    $display("resets: AHB resets %0d, core resets %0d, longest outstanding %0d", ahb_resets, core_resets,
             longest_outstanding);
  endtask

  // Accesses in the first cycle after each reset
  task automatic test_first_cycle();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int spare;
    int used;
    logic [127:0] word;
    logic [13:0] fovea;

    power_on();
    load_script();
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame");
    fovea = case_eye ? 14'h080 : 14'h090;

    // Write in the first hclk cycle after the AHB reset, then read back
    value = random32();
    ahb_reset_aligned();
    ahb_transfer_now(1, fovea, 3'd2, value, data, error);
    if (error)
      fail("write in the first cycle after the AHB reset got ERROR");
    ahb_transfer_now(0, fovea, 3'd2, '0, data, error);
    if (error || data != (value & register_mask(int'(fovea))))
      fail($sformatf("first-cycle write of 0x%h reads back 0x%h", value, data));

    // Read in the first hclk cycle after the AHB reset
    ahb_reset_aligned();
    ahb_transfer_now(0, fovea, 3'd2, '0, data, error);
    if (error || data != (value & register_mask(int'(fovea))))
      fail($sformatf("first-cycle read gives 0x%h, expected 0x%h", data, value & register_mask(int'(fovea))));
    ahb_write(fovea, register_value[int'(fovea) >> 2]);

    // Mesh word written from the first cycle after the AHB reset
    spare = spare_mesh_word();
    if (spare < 0)
      fail("the case uses every mesh word, none is spare");
    word = {random32(), random32(), random32(), random32()};
    ahb_reset_aligned();
    for (int part = 0; part < 4; part++) begin
      ahb_transfer_now(1, MESH_BASE + 14'(16 * spare + 4 * part), 3'd2, word[32 * part +: 32], data, error);
      if (error)
        fail("mesh write after the AHB reset got ERROR");
    end
    check_mesh_word(spare, word, "written from the first cycle after the AHB reset");

    // Mesh read in the first hclk cycle after the AHB reset, with the core running
    used = random_script_mesh_word();
    ahb_reset_aligned();
    ahb_transfer_now(0, MESH_BASE + 14'(16 * used), 3'd2, '0, data, error);
    if (error || data != mesh_value[4 * used])
      fail($sformatf("first-cycle mesh read gives 0x%h, error %0d, expected 0x%h", data, error, mesh_value[4 * used]));

    // Frame start in the first core cycle after the core reset takes the re-offered commit
    ahb_write(REG_CTRL, 32'd1);
    for (int round = 0; round < 4; round++) begin
      repeat (random_below(5)) @(posedge hclk);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      sb_frame_start = 1'b1;
      sb_eye = case_eye;
      open_frame(CFG_NONE, CFG_CASE, SWAP_MUST);
      @(posedge core_clk);
      frame_start_cycle = cycle;
      #(DRIVE_DELAY);
      sb_frame_start = 1'b0;
      wait_frame($sformatf("frame started in the first cycle after core reset %0d", round));
    end
    check_core_status(core_status_after(0, 0), 7'h7F, "after the first-cycle frames");

    // Same, with both resets ending together: no commit since the AHB reset, so the start is dropped
    fork
      begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
        sb_frame_start = 1'b1;
        sb_eye = case_eye;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        sb_frame_start = 1'b0;
      end
      begin
        ahb_reset_aligned();
        ahb_transfer_now(0, REG_FRAME, 3'd2, '0, data, error);
        if (error || data != (register_value['h010 >> 2] & register_mask('h010)))
          fail($sformatf("first-cycle read of FRAME gives 0x%h", data));
      end
    join
    wait_core(400);
    check_core_status(7'h00, INVALID_MASK, "after a first-cycle start with no commit");
    ahb_write(REG_CTRL, 32'd1);
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "frame after the new commit");
  endtask

  // Core reset in each cycle of the commit handshake: the next frame takes the last commit whole
  localparam int SWEEP_CYCLES = 36;
  localparam int DROP_STEPS = 20;

  task automatic test_commit_core();
    int active;
    int fresh;
    int delay;
    bit first_cycle;
    logic [31:0] data;
    bit error;
    int polls;
    int ignored;
    int first_taken;
    logic [6:0] ignored_status;

    power_on();
    load_script();
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame");
    active = CFG_CASE;
    for (int step = 0; step < 2 * SWEEP_CYCLES; step++) begin
      delay = step / 2;
      first_cycle = step % 2 == 1;
      fresh = active == CFG_CASE ? CFG_CROP : CFG_CASE;
      commit_config(fresh);
      check_status(STATUS_PENDING, 1, "after the commit");
      repeat (random_below(5)) @(posedge hclk);

      // Frame start, with the reset first seen by the core delay cycles later
      open_frame(active, fresh, SWAP_EITHER);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      sb_frame_start = 1'b1;
      sb_eye = case_eye;
      if (delay == 0)
        core_rst_n = 1'b0;
      @(posedge core_clk);
      frame_start_cycle = cycle;
      #(DRIVE_DELAY);
      sb_frame_start = 1'b0;
      if (delay > 0) begin
        repeat (delay - 1) @(posedge core_clk);
        if (delay > 1)
          #(DRIVE_DELAY);
        core_rst_n = 1'b0;
      end
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      if (frame_complete)
        fail($sformatf("core reset %0d cycles after the frame start: the frame completed", delay));

      if (first_cycle) begin
        // Frame start in the first cycle after the reset
        $display("cycle %0d: frame start in the first cycle after a core reset %0d cycles into the handshake",
                 cycle, delay);
        open_frame(CFG_NONE, fresh, SWAP_MUST);
        sb_frame_start = 1'b1;
        sb_eye = case_eye;
        @(posedge core_clk);
        frame_start_cycle = cycle;
        #(DRIVE_DELAY);
        sb_frame_start = 1'b0;
        sb_eye = random32() % 2 == 0;
        wait_frame("frame started in the first cycle after the core reset");
      end else begin
        wait_core(random_below(4));
        run_frame(CFG_NONE, fresh, SWAP_MUST, $sformatf("frame after a core reset %0d cycles into the handshake",
                                                         delay));
      end
      check_status(STATUS_PENDING, 0, "after the frame");
      active = fresh;
    end
    check_core_status(core_status_after(0, 0), 7'h7F, "after the sweep");
    $display("commit_core: %0d reset positions, each with a later and a first-cycle frame start", SWEEP_CYCLES);

    // Frame start soon after a dropped one, with a commit that waited for the dropped start's copy.
    // A start that comes while the core is still busy is ignored and sets OVERRUN. A start that the
    // core takes must wait until copy_ack has fallen, and by then the commit is pending, so the frame
    // runs on it.
    ignored = 0;
    first_taken = -1;
    ignored_status = '0;
    ignored_status[CORE_OVERRUN] = 1'b1;
    for (delay = 0; delay < DROP_STEPS; delay++) begin
      fresh = active == CFG_CASE ? CFG_CROP : CFG_CASE;
      ahb_reset_aligned();
      core_reset(CORE_RESET_CYCLES);
      wait_core(4);
      write_config(fresh);
      check_status(STATUS_PENDING, 0, "before a frame start with no valid configuration");
      fork
        begin
          // COPY_BUSY polled back to back, then the commit, which waits for the copy to end
          repeat (1 + random_below(5)) @(posedge hclk);
          pulse_frame_start(case_eye);
          @(posedge hclk);
          data = '0;
          for (polls = 0; polls < 16 && !data[STATUS_COPY_BUSY]; polls++) begin
            ahb_transfer_now(0, REG_STATUS, 3'd2, '0, data, error);
            if (error)
              fail("STATUS read got ERROR");
          end
          if (!data[STATUS_COPY_BUSY])
            fail("STATUS.COPY_BUSY never read 1 during the copy of a frame start");
          ahb_transfer_now(1, REG_CTRL, 3'd2, 32'd1, data, error);
          if (error)
            fail("commit during a copy got ERROR");
        end
        begin
          // The second start comes delay core cycles after the commit's address phase
          do
            @(posedge hclk);
          while (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == REG_CTRL));
          repeat (delay) @(posedge core_clk);
          open_frame(CFG_NONE, fresh, SWAP_MUST);
          pulse_frame_start(case_eye);
        end
      join
      wait_core(300);
      if (swap_count != 0 || frame_ar_count != 0 || beats_seen != 0 || frame_complete) begin
        if (first_taken < 0)
          first_taken = delay;
        wait_frame($sformatf("frame started %0d cycles after a commit that waited for a dropped start", delay));
        check_status(STATUS_PENDING, 0, "after a frame took the waiting commit");
      end else begin
        ignored++;
        $display("cycle %0d: frame start %0d cycles after the commit ignored", cycle, delay);
        check_core_status(ignored_status, 7'b0101001, "after a frame start during the copy of a dropped one");
        frame_open = 0;
        swap_window = 0;
        check_status(STATUS_PENDING, 1, "after a frame start during the copy of a dropped one");
        run_frame(CFG_NONE, fresh, SWAP_MUST, "frame on the waiting commit");
      end
      active = fresh;
    end
    $display("commit_core: %0d of %0d frame starts after a dropped one ignored, first taken at step %0d", ignored,
             DROP_STEPS, first_taken);
  endtask

  // AHB reset in each cycle of the commit handshake, commits racing the frame start, and commits
  // racing the copy of a pending one
  localparam int RACE_STEPS = 40;

  task automatic test_commit_ahb();
    int active;
    int fresh;
    int rises_at_start;
    int rises_at_reset;
    int swapped;
    int determined;
    real commit_done_time;
    int used_before;
    int first;
    int second_taken;

    power_on();
    load_script();
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame");
    active = CFG_CASE;
    swapped = 0;
    determined = 0;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      fresh = active == CFG_CASE ? CFG_CROP : CFG_CASE;
      commit_config(fresh);
      check_status(STATUS_PENDING, 1, "after the commit");
      repeat (random_below(5)) @(posedge hclk);

      open_frame(active, fresh, SWAP_EITHER);
      pulse_frame_start(case_eye);
      rises_at_start = frame_start_hclk_rises;
      #(period_ns * delay + 0.1 * random_below(10) + 0.03);
      rises_at_reset = hclk_rises;

      // Before the second hclk edge after the start the AHB side cannot have seen the request
      if (rises_at_reset - rises_at_start < 2) begin
        frame_rule = SWAP_NEVER;
        determined++;
      end
      ahb_reset_async(AHB_RESET_CYCLES);
      wait_frame($sformatf("frame with an AHB reset %0d cycles after its start", delay));
      check_status(STATUS_PENDING, 0, "after an AHB reset in the handshake");
      if (frame_config == fresh)
        swapped++;
      active = frame_config;
    end
    $display("commit_ahb: %0d reset positions, %0d took the new configuration, %0d determined as cancelled",
             SWEEP_CYCLES, swapped, determined);

    // Commit writes racing the frame start, from well before it to past the copy
    used_before = 0;
    for (int delay = 0; delay < RACE_STEPS; delay++) begin
      fresh = active == CFG_CASE ? CFG_CROP : CFG_CASE;
      ahb_write(REG_FRAME, {18'd0, 6'(config_tiles_y[fresh]), 2'b00, 6'(config_tiles_x[fresh])});
      ahb_write(REG_AXI, {25'd0, config_axi[fresh]});
      open_frame(active, fresh, SWAP_EITHER);
      commit_done_time = 0.0;
      fork
        begin
          #(8.0);
          pulse_frame_start(case_eye);
        end
        begin
          #(0.5 * delay);
          ahb_write(REG_CTRL, 32'd1);
          commit_done_time = $realtime;
        end
      join
      if (commit_done_time < frame_start_time)
        frame_rule = SWAP_MUST;
      wait_frame($sformatf("frame with a commit done %0.1f ns after its start", commit_done_time - frame_start_time));
      if (frame_config == fresh) begin
        used_before++;
        check_status(STATUS_PENDING, 0, "after a commit that the frame took");
      end else begin
        check_status(STATUS_PENDING, 1, "after a commit too late for the frame");
        run_frame(active, fresh, SWAP_MUST, "frame after a late commit");
      end
      active = fresh;
    end
    $display("commit_ahb: %0d of %0d racing commits taken by their frame", used_before, RACE_STEPS);

    // Commit writes racing the copy of a pending snapshot. The other configuration is committed
    // and pending before the frame start, and the working set, back at the active configuration,
    // is committed again from well before the start to past the copy. The copy takes the snapshot
    // that is pending when the AHB side grants it, and a commit during the copy waits until it
    // ends. So the frame runs on the second commit only if that commit completed before the grant,
    // and then nothing is left pending. Otherwise it runs on the first, and the second stays
    // pending for the next frame.
    second_taken = 0;
    for (int delay = 0; delay < RACE_STEPS; delay++) begin
      first = active == CFG_CASE ? CFG_CROP : CFG_CASE;
      commit_config(first);
      check_status(STATUS_PENDING, 1, "after the first commit");
      write_config(active);
      open_frame(active, first, SWAP_MUST);
      frame_alt_config = active;
      commit_done_time = 0.0;
      fork
        begin
          #(8.0);
          pulse_frame_start(case_eye);
        end
        begin
          #(0.5 * delay);
          ahb_write(REG_CTRL, 32'd1);
          commit_done_time = $realtime;
        end
      join
      wait_frame($sformatf("frame with a second commit done %0.1f ns after its start, the first pending",
                           commit_done_time - frame_start_time));
      if (frame_config == active) begin
        second_taken++;
        check_status(STATUS_PENDING, 0, $sformatf("after a frame that ran on the second of two commits, done %0.1f ns after its start",
                                                  commit_done_time - frame_start_time));
      end else begin
        if (commit_done_time < frame_start_time)
          fail($sformatf("the frame ran on the first of two commits, the second done %0.1f ns before its start",
                         frame_start_time - commit_done_time));
        check_status(STATUS_PENDING, 1, $sformatf("after a frame that ran on the first of two commits, the second done %0.1f ns after its start",
                                                  commit_done_time - frame_start_time));
        run_frame(first, active, SWAP_MUST, "frame on the second commit, which waited for the copy");
      end
    end
    check_core_status(core_status_after(0, 0), 7'h7F, "after the sweeps");
    $display("commit_ahb: %0d of %0d second commits racing the copy of a pending one taken by its frame",
             second_taken, RACE_STEPS);
  endtask

  // Frame start in each core cycle around the end of an AHB reset, with a commit in the first or
  // second hclk cycle after it
  localparam int RESET_COMMIT_SPAN = 12;
  localparam real RESET_COMMIT_HCLK_PHASE = 0.5;
  localparam real AHB_INPUT_LATE = 0.9;

  // We pass $realtime in as an argument, because inside an expression the simulator truncates it to whole ns
  function automatic longint picoseconds(input real value);
    return longint'(value * 1000.0);
  endfunction

  function automatic string from_h0(input real value);
    return $sformatf("%s %0.1f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  // hclk rises on a core_clk edge every 5 ns and half-way between two in the other cycles. We launch
  // the reset from edges on core_clk edges, so the first hclk edge out of reset (H0) falls half-way
  // and the second (H1) on a core_clk edge, where a crossing at its bound meets the sampling edge.
  task automatic test_reset_commit();
    int active;
    int fresh;
    int cases;
    int taken;
    int deferred;
    int lost;
    int start_cycle;
    int commit_cycle;
    real release_time;
    real commit_time;
    real h0_time;
    real start_from_h0;
    logic [31:0] data;
    bit error;
    string where;
    string first_lost;

    if (period_ns != 1.0)
      fail($sformatf("core_clk at %0.3f ns: this run needs 1.0 ns to place hclk edges on core_clk edges", period_ns));
    power_on();
    load_script();
    run_frame(CFG_NONE, CFG_CASE, SWAP_MUST, "first frame");
    active = CFG_CASE;
    cases = 0;
    taken = 0;
    deferred = 0;
    lost = 0;
    first_lost = "";
    for (int second = 0; second < 2; second++) begin
      for (int offset = -RESET_COMMIT_SPAN; offset <= RESET_COMMIT_SPAN; offset++) begin
        fresh = active == CFG_CASE ? CFG_CROP : CFG_CASE;
        write_config(fresh);
        open_frame(active, fresh, SWAP_EITHER);

        // Anchor on an hclk edge that falls on a core_clk edge
        do
          @(posedge hclk);
        while (picoseconds($realtime) % 1000 != 500);

        fork
          begin
            // Four cycles of AHB reset, driven late in the port's input budget
            #(DRIVE_DELAY);
            repeat (2) @(posedge hclk);
            #(AHB_INPUT_LATE);
            ahb_hresetn = 1'b0;
            repeat (AHB_RESET_CYCLES) @(posedge hclk);
            #(AHB_INPUT_LATE);
            ahb_hresetn = 1'b1;
            release_time = $realtime;
          end
          begin
            // Frame start sampled offset cycles from the core_clk edge before H0
            #(DRIVE_DELAY);
            repeat (15 + offset) @(posedge core_clk);
            pulse_frame_start(case_eye);
            start_cycle = frame_start_cycle;
          end
          begin
            // Commit with its address phase at H0, or at H1
            @(posedge ahb_hresetn);
            if (second)
              @(posedge hclk);
            fork
              begin
                ahb_transfer_now(1, REG_CTRL, 3'd2, 32'd1, data, error);
                if (error)
                  fail("commit after the AHB reset got ERROR");
              end
              begin
                @(posedge hclk);
                commit_time = $realtime;
                #(DRIVE_DELAY);
                commit_cycle = cycle;
              end
            join
          end
        join
        cases++;

        // Stimulus against H0
        h0_time = release_time + HCLK_PERIOD - AHB_INPUT_LATE;
        start_from_h0 = frame_start_time - h0_time;
        if (picoseconds(h0_time) % 1000 != 0)
          fail($sformatf("H0 at %0.3f ns is not half-way between core_clk edges", h0_time));
        if (commit_time - h0_time != HCLK_PERIOD * second || start_from_h0 != offset - 0.5)
          fail($sformatf("commit at H0 %s ns and frame start at H0 %s ns, not at H%0d and H0 %s ns",
                         from_h0(commit_time - h0_time), from_h0(start_from_h0), second, from_h0(offset - 0.5)));
        where = $sformatf("frame start at cycle %0d (H0 %s ns), commit at cycle %0d (H%0d)", start_cycle,
                          from_h0(start_from_h0), commit_cycle, second);

        // The frame takes the commit, or the next frame start applies it
        wait_frame({"frame with a ", where});
        if (frame_config == fresh) begin
          taken++;
          check_status(STATUS_PENDING, 0, {"after a frame that took the commit, ", where});
          active = fresh;
          continue;
        end
        ahb_read(REG_STATUS, data);
        if (!data[STATUS_PENDING]) begin
          lost++;
          $display("reset_commit: commit lost, STATUS.PENDING reads 0 after the frame: %s", where);
          if (first_lost == "")
            first_lost = where;
          continue;
        end
        run_frame(active, fresh, SWAP_EITHER, "frame after a commit left pending");
        if (frame_config == fresh) begin
          deferred++;
          active = fresh;
        end else begin
          lost++;
          $display("reset_commit: commit lost, pending but not applied by the next frame start: %s", where);
          if (first_lost == "")
            first_lost = where;
        end
      end
    end
    $display("reset_commit: %0d cases, %0d commits taken by their frame, %0d applied by the next frame start, %0d lost",
             cases, taken, deferred, lost);
    if (lost != 0)
      fail($sformatf("%0d of %0d commits lost, the first with the %s", lost, cases, first_lost));
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("case2=%s", second_case))
      ;
    if (second_case != "" && test_name != "frame")
      fail("+case2 is taken by the frame run alone");
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    random_state = {seed ^ 32'h2545_F491, 32'h9E37_79B9 ^ (seed * 32'h0101_0101)};
    if (random_state == '0)
      random_state = 64'h1;

    // Clocks: core_clk at +period_ns, hclk at 2.5 ns with an odd phase
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        if (test_name == "reset_commit")
          #(RESET_COMMIT_HCLK_PHASE);
        else
          #(HCLK_PHASE);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none

    $display("run %s, case %s, seed %0d, core_clk %0.3f ns", test_name, case_name, seed, period_ns);
    read_case();
    case (test_name)
      "workload": begin
        watchdog_cycles = 400000;
        test_workload();
      end
      "backpressure": begin
        watchdog_cycles = 600000;
        test_backpressure();
      end
      "frame": begin
        watchdog_cycles = 300000;
        test_frame();
        // A second case, from a power-on reset
        if (second_case != "") begin
          case_name = second_case;
          $display("cycle %0d: case %s", cycle, case_name);
          read_case();
          test_frame();
        end
      end
      "registers": begin
        watchdog_cycles = 200000;
        test_registers();
      end
      "axi_error": begin
        watchdog_cycles = 200000;
        test_axi_error();
      end
      "overrun": begin
        watchdog_cycles = 200000;
        test_overrun();
      end
      "resets": begin
        watchdog_cycles = 300000;
        test_resets();
      end
      "first_cycle": begin
        watchdog_cycles = 200000;
        test_first_cycle();
      end
      "commit_core": begin
        watchdog_cycles = 300000;
        test_commit_core();
      end
      "commit_ahb": begin
        watchdog_cycles = 400000;
        test_commit_ahb();
      end
      "reset_commit": begin
        watchdog_cycles = 400000;
        test_reset_commit();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(50);
    $display("AHB longest wait %0d hclk cycles (limit %0d), %0d frames done, %0d reads", ahb_longest_wait,
             AHB_MAX_WAIT, frames_done, total_ar_count);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

// Directed testbench of the parameter preload around weight loads, against the reference model.
`timescale 1ns/1ps

module pastelle_preload_tb;
  import pastelle_model::*;

  localparam logic [3:0] ID = 4'd5;
  localparam int TILE_POINTS = 16;
  localparam int FIRST_PARAMETER_ROW = 51;
  localparam int LAST_PARAMETER_ROW = 62;
  localparam int PARAMETER_ROWS = LAST_PARAMETER_ROW - FIRST_PARAMETER_ROW + 1;
  localparam logic [63:0] PARAMETER_MASK = ((64'd1 << PARAMETER_ROWS) - 64'd1) << FIRST_PARAMETER_ROW;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic [127:0] bc_in_data;
  logic bc_in_valid;
  logic [3:0] bc_in_type;
  logic [127:0] bc_out_data;
  logic bc_out_valid;
  logic [3:0] bc_out_type;

  logic [63:0] rc_out_data;
  logic rc_out_valid;
  logic [3:0] rc_out_id;

  logic cr_in_data;
  logic cr_in_frame;
  logic cr_out_data;
  logic cr_out_frame;

  logic [7:0] scan_out;

  pastelle_sa dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .inst_id(ID),
    .bc_in_data(bc_in_data),
    .bc_in_valid(bc_in_valid),
    .bc_in_type(bc_in_type),
    .bc_out_data(bc_out_data),
    .bc_out_valid(bc_out_valid),
    .bc_out_type(bc_out_type),
    .rc_in_data(64'd0),
    .rc_in_valid(1'b0),
    .rc_in_id(4'd0),
    .rc_out_data(rc_out_data),
    .rc_out_valid(rc_out_valid),
    .rc_out_id(rc_out_id),
    .cr_in_data(cr_in_data),
    .cr_in_frame(cr_in_frame),
    .cr_out_data(cr_out_data),
    .cr_out_frame(cr_out_frame),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns;

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Weight RAM pins and the parameter registers' state
  logic [2:0] ram_enable;
  logic [2:0] ram_write;
  logic [2:0][5:0] ram_address;
  logic parameters_loaded;
  logic [1:0] parameters_scale;

`ifdef PORTS_ONLY
  // Sign-off's mutant runs build the design without its hierarchy, so there
  // the bench checks the results at the ports alone and watches no RAM.
  assign ram_enable = '0;
  assign ram_write = '0;
  assign ram_address = '0;
  assign parameters_loaded = 1'b1;
  assign parameters_scale = 2'd0;
`else
  for (genvar s = 0; s < 3; s++) begin : g_probe
    assign ram_enable[s] = dut.u_mlp.g_weights[s].u_weights.u_macro.ce_in;
    assign ram_write[s] = dut.u_mlp.g_weights[s].u_weights.u_macro.we_in;
    assign ram_address[s] = dut.u_mlp.g_weights[s].u_weights.u_macro.addr_in;
  end

  assign parameters_loaded = dut.u_mlp.u_parameters.loaded;
  assign parameters_scale = dut.u_mlp.u_parameters.loaded_scale;
`endif

  // Run state
  string test_name;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 300000;
  bit result_checks = 0;
  bit rst_previous = 0;
  int outstanding = 0;
  int busy_beats = 0;
  int taken_centroids = 0;
  int tag_counter = 1;

  engine model;
  packet_checker results;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", why, test_name, cycle, $time);
    $error("check failed");
  endfunction

  // Watch window of one load, from its first beat until the MLP reads row 0 of scale 0
  bit watching = 0;
  bit watch_gaps = 0;
  bit watch_loaded_stays = 0;
  int watch_early_limit = 0;
  int watch_parameter_writes = 0;
  int watch_reads [3];
  int parameter_writes = 0;
  int parameter_halves = 0;
  bit half_row_seen = 0;
  int early_reads = 0;
  int between_reads = 0;
  int late_reads = 0;
  logic [63:0] late_rows = '0;
  bit loaded_failed = 0;
  int watches_closed = 0;

  task automatic watch(int expected_parameter_writes, int early_limit, bit gaps, bit loaded_stays);
    if (early_limit == 0 && (parameters_loaded !== 1'b1 || parameters_scale !== 2'd0))
      fail($sformatf("parameters not held for scale 0 before the load: loaded %b, scale %0d", parameters_loaded,
                     parameters_scale));
    watch_parameter_writes = expected_parameter_writes;
    watch_early_limit = early_limit;
    watch_gaps = gaps;
    watch_loaded_stays = loaded_stays;
    watch_reads = '{default: 0};
    parameter_writes = 0;
    parameter_halves = 0;
    half_row_seen = 0;
    early_reads = 0;
    between_reads = 0;
    late_reads = 0;
    late_rows = '0;
    loaded_failed = 0;
`ifndef PORTS_ONLY
    watching = 1;
`endif
  endtask

  // Reads after the latest parameter half row of scale 0 are the ones the preload keeps. A half
  // row seen on bc_in at edge E is decoded from the first forwarding register in the next cycle,
  // so the read sampled at E + 1 still belongs to the sequence before it.
  function automatic void parameter_half_row();
    if (watching) half_row_seen = 1;
  endfunction

  function automatic void restart_late_window();
    half_row_seen = 0;
    parameter_halves++;
    between_reads += late_reads;
    late_reads = 0;
    late_rows = '0;
  endfunction

  function automatic void close_watch();
    watching = 0;
    watches_closed++;
    $display("load watched: %0d parameter rows written, RAM 0 reads %0d before, %0d between, %0d after, RAM 1 %0d, RAM 2 %0d",
             parameter_writes, early_reads, between_reads, late_reads, watch_reads[1], watch_reads[2]);
    if (parameter_writes != watch_parameter_writes)
      fail($sformatf("%0d parameter rows of scale 0 written, expected %0d", parameter_writes, watch_parameter_writes));
    if (early_reads > watch_early_limit)
      fail($sformatf("%0d weight RAM 0 reads before the first parameter half row, expected at most %0d", early_reads,
                     watch_early_limit));
    if (!watch_gaps && between_reads != 0)
      fail($sformatf("%0d weight RAM 0 reads between parameter half rows sent back to back", between_reads));
    if (watch_parameter_writes > 0) begin
      if (late_reads != PARAMETER_ROWS)
        fail($sformatf("%0d weight RAM 0 reads after the last parameter half row, expected %0d", late_reads,
                       PARAMETER_ROWS));
      if (late_rows != PARAMETER_MASK)
        fail($sformatf("rows %h of weight RAM 0 read after the last parameter half row, expected %h", late_rows,
                       PARAMETER_MASK));
    end else if (watch_reads[0] != 0) begin
      fail($sformatf("%0d weight RAM 0 reads for a load that holds no scale 0 parameter row", watch_reads[0]));
    end
    for (int s = 1; s < 3; s++)
      if (watch_reads[s] != 0) fail($sformatf("%0d weight RAM %0d reads before the centroid", watch_reads[s], s));
  endfunction

  // Weight RAM pins of the cycle before the edge
  function automatic void watch_cycle();
    bit parameter_write;
    if (watching && rst_n === 1'b1) begin
      parameter_write = ram_enable[0] === 1'b1 && ram_write[0] === 1'b1 && ram_address[0] >= 6'(FIRST_PARAMETER_ROW) &&
                        ram_address[0] <= 6'(LAST_PARAMETER_ROW);
      if (ram_enable[0] === 1'b1 && ram_write[0] === 1'b0 && ram_address[0] < 6'(FIRST_PARAMETER_ROW)) begin
        close_watch();
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (ram_enable[s] !== 1'b0 && ram_enable[s] !== 1'b1) fail($sformatf("weight RAM %0d enable unknown", s));
          else if (ram_enable[s] && ram_write[s] === 1'b0) watch_reads[s]++;
        end
        if (ram_enable[0] === 1'b1 && ram_write[0] === 1'b0) begin
          if (parameter_halves == 0) begin
            early_reads++;
          end else begin
            late_rows[ram_address[0]] = 1'b1;
            late_reads++;
          end
        end
        if (parameter_write) parameter_writes++;
        if (half_row_seen) restart_late_window();
        if (!loaded_failed && watch_loaded_stays && parameters_loaded !== 1'b1) begin
          loaded_failed = 1;
          fail("loaded fell for a load that holds no parameter row of the held scale");
        end
        if (!loaded_failed && parameter_writes > 0 && parameter_writes <= watch_parameter_writes &&
            (parameter_writes < watch_parameter_writes || parameter_write) && parameters_loaded !== 1'b0) begin
          loaded_failed = 1;
          fail($sformatf("loaded high at parameter row write %0d of the load", parameter_writes));
        end
      end
    end
  endfunction

  // Beats the block takes, as the model sees them
  function automatic void take_beat(logic [3:0] beat_type, logic [127:0] data);
    packet_t packet;
    int kind;
    if (beat_type == CENTROID) begin
      if (data[3:0] != ID) return;
      outstanding++;
      taken_centroids++;
      model.used_unknown = 0;
      packet = model.result(data[15:8], data[31:16], data[47:32], data[63:48]);
      if (model.used_unknown) fail("bench: the model read tile or weight data never written");
      results.expect_packet(data[15:8], packet, 1'b1);
      return;
    end
    if (beat_type == WEIGHT_HALF && model.weight_selected && model.weight_scale == 0 &&
        model.weight_row >= FIRST_PARAMETER_ROW && model.weight_row <= LAST_PARAMETER_ROW)
      parameter_half_row();
    kind = model.take_beat(beat_type, data);
    if (kind == 1 && outstanding > 0) begin
      busy_beats++;
      results.forget_pending();
    end
  endfunction

  // Result packets, and the beats in model order. A beat counts only if rst_n was high at the edge before.
  always @(posedge clk) begin
    string why;
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      $fatal(1, "watchdog");
    end

    if (result_checks && rc_out_valid !== 1'b0) begin
      if (rc_out_valid !== 1'b1 || rc_out_id !== ID) begin
        fail($sformatf("result beat valid %b ID %0d", rc_out_valid, rc_out_id));
      end else begin
        why = results.take(rc_out_data);
        if (why != "") fail(why);
        if (rc_out_data[63] && outstanding > 0) outstanding--;
      end
    end

    watch_cycle();
    if (!rst_previous) model.clk_reset();
    else if (bc_in_valid) take_beat(bc_in_type, bc_in_data);
    rst_previous = rst_n;
  end

  // Broadcast chain driver
  task automatic beat(logic [3:0] beat_type, logic [127:0] data);
    @(negedge clk);
    bc_in_valid <= 1'b1;
    bc_in_type <= beat_type;
    bc_in_data <= data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bc_in_valid <= 1'b0;
      bc_in_type <= 4'($urandom);
      bc_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Tile, weights and centroids
  logic signed [15:0] point_x [TILE_POINTS];
  logic signed [15:0] point_y [TILE_POINTS];
  logic signed [15:0] point_z [TILE_POINTS];
  logic [127:0] point_features [TILE_POINTS];
  logic [255:0] weight_rows [3][64];

  function automatic logic signed [15:0] random_coord(int spread);
    return 16'($signed($urandom_range(2 * spread)) - spread);
  endfunction

  task automatic send_tile();
    logic [383:0] word;
    for (int p = 0; p < TILE_POINTS; p++) begin
      point_x[p] = random_coord(100);
      point_y[p] = random_coord(100);
      point_z[p] = random_coord(100);
      point_features[p] = {$urandom, $urandom, $urandom, $urandom};
    end
    beat(TILE_SELECT, tile_select_beat(16'(1 << ID), TILE_POINTS));
    for (int g = 0; g < TILE_POINTS / 8; g++) begin
      for (int j = 0; j < 8; j++) word[48 * j +: 48] = {point_z[8 * g + j], point_y[8 * g + j], point_x[8 * g + j]};
      for (int b = 0; b < 3; b++) beat(TILE_COORD, word[128 * b +: 128]);
      for (int j = 0; j < 8; j++) beat(TILE_FEATURE, point_features[8 * g + j]);
    end
  endtask

  // New contents for rows first to last of a scale, in the weight-row layout
  function automatic void new_rows(int scale, int first, int last);
    for (int r = first; r <= last; r++) begin
      if (r < FIRST_PARAMETER_ROW || r > LAST_PARAMETER_ROW) weight_rows[scale][r] = {8{$urandom}};
      else weight_rows[scale][r] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (51 + c / 8 >= first && 51 + c / 8 <= last)
        weight_rows[scale][51 + c / 8][32 * (c % 8) +: 32] = $signed($urandom_range(1 << 15)) - (1 << 14);
      if (55 + c / 8 >= first && 55 + c / 8 <= last)
        weight_rows[scale][55 + c / 8][32 * (c % 8) +: 32] = $signed($urandom_range(1 << 15)) - (1 << 14);
      if (59 + c / 16 >= first && 59 + c / 16 <= last)
        weight_rows[scale][59 + c / 16][16 * (c % 16) +: 16] = 16'($urandom_range(200, 900));
      if (61 + c / 16 >= first && 61 + c / 16 <= last)
        weight_rows[scale][61 + c / 16][16 * (c % 16) +: 16] = 16'($urandom_range(200, 900));
    end
  endfunction

  // Select beat and the half rows of rows first to last, with gap idle cycles before each half row
  task automatic send_weights(int scale, int first, int last, bit gaps = 0);
    int half_rows;
    new_rows(scale, first, last);
    beat(WEIGHT_SELECT, weight_select_beat(16'(1 << ID), scale, first));
    half_rows = 0;
    for (int r = first; r <= last; r++) begin
      for (int h = 0; h < 2; h++) begin
        if (gaps && half_rows > 0) idle(1 + half_rows % 5);
        beat(WEIGHT_HALF, weight_rows[scale][r][128 * h +: 128]);
        half_rows++;
      end
    end
  endtask

  task automatic send_centroid(int point);
    beat(CENTROID, centroid_beat(ID, 8'(tag_counter), point_x[point], point_y[point] + 16'(tag_counter % 5),
                                 point_z[point]));
    tag_counter++;
  endtask

  task automatic wait_results(int limit);
    int start;
    start = cycle;
    idle(1);
    while (results.pending() != 0 || outstanding != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d result packets missing", results.pending()));
        $fatal(1, "results missing");
      end
    end
    idle(16);
  endtask

  // Configuration ring, one packet at a time. The reply leaves one ring_clk cycle behind.
  logic [47:0] ring_bits = '0;
  int ring_length = 0;
  logic [47:0] ring_reply = '0;
  int ring_replies = 0;

  always @(posedge ring_clk) begin
    if (cr_out_frame === 1'b1) begin
      ring_bits = {ring_bits[46:0], cr_out_data};
      ring_length++;
    end else if (ring_length > 0) begin
      if (ring_length != 48) fail($sformatf("ring packet left with %0d bits", ring_length));
      ring_reply = ring_bits;
      ring_length = 0;
      ring_replies++;
    end
  end

  task automatic ring_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] reply);
    logic [47:0] packet;
    int replies;
    packet = ring_packet(write, 1'b0, ID, address, data);
    replies = ring_replies;
    @(negedge ring_clk);
    for (int i = 0; i < 48; i++) begin
      cr_in_frame <= 1'b1;
      cr_in_data <= packet[47 - i];
      @(negedge ring_clk);
    end
    cr_in_frame <= 1'b0;
    cr_in_data <= 1'b0;
    while (ring_replies == replies) @(negedge ring_clk);
    reply = ring_reply[31:0];
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] reply;
    ring_access(1'b1, address, data, reply);
  endtask

  task automatic reg_read(logic [5:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'd0, value);
  endtask

  // Radii 70, 110 and 160, k of 2, 3 and 4
  config_t setting;

  function automatic logic [31:0] config_register(int address);
    case (address)
      4, 6, 8: return setting.r2[(address - 4) / 2][31:0];
      5, 7, 9: return {30'd0, setting.r2[(address - 5) / 2][33:32]};
      10: return {10'd0, setting.k[2], 2'd0, setting.k[1], 2'd0, setting.k[0]};
      11: return {12'd0, setting.rel_shift[2], 4'd0, setting.rel_shift[1], 4'd0, setting.rel_shift[0]};
      12: return {10'd0, setting.layer1_shift[2], 2'd0, setting.layer1_shift[1], 2'd0, setting.layer1_shift[0]};
      default: return {10'd0, setting.layer2_shift[2], 2'd0, setting.layer2_shift[1], 2'd0, setting.layer2_shift[0]};
    endcase
  endfunction

  task automatic commit();
    logic [31:0] value;
    reg_write(REG_COMMIT, 32'd1);
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_COMMIT, value);
      if (!value[0]) break;
      if (i == 39) fail("commit pending does not fall");
    end
    model.active = setting;
  endtask

  task automatic configure();
    setting = '0;
    setting.r2[0] = 34'(70 * 70);
    setting.r2[1] = 34'(110 * 110);
    setting.r2[2] = 34'(160 * 160);
    setting.k[0] = 6'd2;
    setting.k[1] = 6'd3;
    setting.k[2] = 6'd4;
    setting.rel_shift[1] = 4'd1;
    setting.rel_shift[2] = 4'd1;
    for (int s = 0; s < 3; s++) begin
      setting.layer1_shift[s] = 6'd18;
      setting.layer2_shift[s] = 6'd19;
    end
    for (int address = 4; address <= 13; address++) reg_write(6'(address), config_register(address));
    commit();
  endtask

  // STATUS bit 1 (write while busy) once the clk events have crossed
  task automatic status_check(bit busy_write);
    logic [31:0] value;
    idle(40);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== busy_write)
      fail($sformatf("STATUS reads %h, expected bit 0 clear and bit 1 %b", value, busy_write));
  endtask

  task automatic status_clear();
    logic [31:0] value;
    reg_write(REG_STATUS_CLEAR, 32'd2);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (!value[5]) break;
      if (i == 19) fail("clear pending does not fall");
    end
  endtask

  task automatic clk_reset();
    @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b1;
  endtask

  // Power-up with quiet inputs, then all weights, the configuration, a tile and one centroid
  task automatic start();
    repeat (24) @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b1;
    result_checks = 1;
    repeat (12) @(negedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    configure();
    for (int s = 0; s < 3; s++) send_weights(s, 0, 63);
    send_tile();
    send_centroid(0);
    wait_results(20000);
  endtask

  task automatic finish_run(bit busy_write);
    wait_results(20000);
    status_check(busy_write);
    if (watching) fail("the MLP never started on scale 0 after the load");
    if (results.pending() != 0) fail("packets left over");
    $display("%0d centroids taken, %0d packets complete, %0d loads watched, %0d beats while busy", taken_centroids,
             results.complete, watches_closed, busy_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Runs

  // Parameter rows of scale 0, then at once its rows 0 to 50
  task automatic load_split();
    send_weights(0, FIRST_PARAMETER_ROW, LAST_PARAMETER_ROW);
    send_weights(0, 0, FIRST_PARAMETER_ROW - 1);
  endtask

  task automatic test_split();
    watch(PARAMETER_ROWS, 0, 0, 0);
    load_split();
    send_centroid(1);
    send_centroid(2);
    finish_run(0);
  endtask

  // The split load in the first cycles after a clk reset, while the reset's own preload runs
  task automatic test_reset();
    clk_reset();
    watch(PARAMETER_ROWS, PARAMETER_ROWS, 0, 0);
    load_split();
    idle(1);
    commit();
    send_centroid(3);
    send_centroid(4);
    finish_run(0);
  endtask

  task automatic test_full();
    watch(PARAMETER_ROWS, 0, 0, 0);
    send_weights(0, 0, 63);
    send_centroid(5);
    send_centroid(6);
    finish_run(0);
  endtask

  task automatic test_gaps();
    watch(PARAMETER_ROWS, 0, 1, 0);
    send_weights(0, 0, LAST_PARAMETER_ROW, 1'b1);
    send_centroid(7);
    send_centroid(8);
    finish_run(0);
  endtask

  // Parameter rows of scale 1 while scale 0 is held, then rows 0 to 50 of scale 0 alone, then
  // its unused row 63 alone
  task automatic test_other_scale();
    watch(0, 0, 0, 1);
    send_weights(1, FIRST_PARAMETER_ROW, LAST_PARAMETER_ROW);
    send_centroid(9);
    wait_results(20000);
    watch(0, 0, 0, 1);
    send_weights(0, 0, FIRST_PARAMETER_ROW - 1);
    send_centroid(10);
    wait_results(20000);
    watch(0, 0, 0, 1);
    send_weights(0, 63, 63);
    send_centroid(11);
    finish_run(0);
  endtask

  // A load that meets a centroid, then a centroid that is checked exactly, the one it met not
  task automatic busy_load(int offset, int scale, int first);
    send_centroid(offset % TILE_POINTS);
    idle(offset);
    send_weights(scale, first, LAST_PARAMETER_ROW);
    send_centroid((offset + 7) % TILE_POINTS);
    wait_results(20000);
  endtask

  // Loads of every scale across the scan and the three scales of a centroid, then parameter
  // rows of scale 0 in steps over its last neighbours, where the next centroid's scale 0 is
  // preloaded
  task automatic test_busy();
    busy_load(0, 0, 0);
    status_check(1);
    status_clear();
    status_check(0);
    for (int i = 1; i < 12; i++) busy_load(40 * i, i % 3, ((i / 3) % 2 == 0) ? 0 : FIRST_PARAMETER_ROW);
    for (int offset = 330; offset <= 520; offset += 10) busy_load(offset, 0, FIRST_PARAMETER_ROW);
    finish_run(1);
  endtask

  // Main
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bc_in_valid = 1'b0;
    bc_in_type = '0;
    bc_in_data = '0;
    cr_in_data = 1'b0;
    cr_in_frame = 1'b0;
    model = new(ID);
    results = new(ID);
    if (!$value$plusargs("test=%s", test_name)) test_name = "split";
    void'($urandom(17));

    start();
    case (test_name)
      "split": test_split();
      "reset": test_reset();
      "full": test_full();
      "gaps": test_gaps();
      "other_scale": test_other_scale();
      "busy": test_busy();
      default: begin
        fail($sformatf("no test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule

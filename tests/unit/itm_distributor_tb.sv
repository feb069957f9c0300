// Unit testbench of the distributor, with four slice drivers and eight plane models
`timescale 1ns / 1ps

module tb;
  import itm_pkg::*;

  localparam int PLANE_DEPTH = 64;
  localparam int CELL_LATENCY = 5;
  localparam int BACKLOG_LATENCY = 2;
  localparam int REQUEST_PERIOD = 1024;
  localparam int ACK_LATENCY = 3;

  typedef struct packed {
    logic [2*BEAT_W-1:0]  data;
    logic [1:0]           source;
    logic [31:0]          emitted;
  } cell_record_t;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic                            rst_n;
  logic                            scan_en;
  logic                            test_mode;
  logic [DIST_CHAINS-1:0]          scan_in;
  logic [DIST_CHAINS-1:0]          scan_out;
  logic [SLICES-1:0]               slice_valid;
  logic [SLICES-1:0]               slice_first;
  logic [SLICES-1:0]               slice_pad;
  logic [BEAT_W-1:0]               slice_data [SLICES];
  logic [SLICES-1:0]               frame_start;
  logic [SLICES-1:0]               frame_go;
  logic [QUEUES-1:0]               slice_backlog [SLICES];
  logic [PLANES-1:0]               plane_valid;
  logic [PLANES-1:0]               plane_first;
  logic [LINK_W-1:0]               plane_data [PLANES];
  logic [STATUS_W-1:0]             plane_status [PLANES];
  logic                            reg_req;
  logic                            reg_write;
  logic [11:0]                     reg_addr;
  logic [31:0]                     reg_wdata;
  logic                            reg_ack;
  logic [31:0]                     reg_rdata;

  itm_distributor u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .slice0_valid (slice_valid[0]),
    .slice0_first (slice_first[0]),
    .slice0_pad (slice_pad[0]),
    .slice0_data (slice_data[0]),
    .slice0_frame_start (frame_start[0]),
    .slice0_frame_go (frame_go[0]),
    .slice0_backlog (slice_backlog[0]),
    .slice1_valid (slice_valid[1]),
    .slice1_first (slice_first[1]),
    .slice1_pad (slice_pad[1]),
    .slice1_data (slice_data[1]),
    .slice1_frame_start (frame_start[1]),
    .slice1_frame_go (frame_go[1]),
    .slice1_backlog (slice_backlog[1]),
    .slice2_valid (slice_valid[2]),
    .slice2_first (slice_first[2]),
    .slice2_pad (slice_pad[2]),
    .slice2_data (slice_data[2]),
    .slice2_frame_start (frame_start[2]),
    .slice2_frame_go (frame_go[2]),
    .slice2_backlog (slice_backlog[2]),
    .slice3_valid (slice_valid[3]),
    .slice3_first (slice_first[3]),
    .slice3_pad (slice_pad[3]),
    .slice3_data (slice_data[3]),
    .slice3_frame_start (frame_start[3]),
    .slice3_frame_go (frame_go[3]),
    .slice3_backlog (slice_backlog[3]),
    .plane0_valid (plane_valid[0]),
    .plane0_first (plane_first[0]),
    .plane0_data (plane_data[0]),
    .plane0_status (plane_status[0]),
    .plane1_valid (plane_valid[1]),
    .plane1_first (plane_first[1]),
    .plane1_data (plane_data[1]),
    .plane1_status (plane_status[1]),
    .plane2_valid (plane_valid[2]),
    .plane2_first (plane_first[2]),
    .plane2_data (plane_data[2]),
    .plane2_status (plane_status[2]),
    .plane3_valid (plane_valid[3]),
    .plane3_first (plane_first[3]),
    .plane3_data (plane_data[3]),
    .plane3_status (plane_status[3]),
    .plane4_valid (plane_valid[4]),
    .plane4_first (plane_first[4]),
    .plane4_data (plane_data[4]),
    .plane4_status (plane_status[4]),
    .plane5_valid (plane_valid[5]),
    .plane5_first (plane_first[5]),
    .plane5_data (plane_data[5]),
    .plane5_status (plane_status[5]),
    .plane6_valid (plane_valid[6]),
    .plane6_first (plane_first[6]),
    .plane6_data (plane_data[6]),
    .plane6_status (plane_status[6]),
    .plane7_valid (plane_valid[7]),
    .plane7_first (plane_first[7]),
    .plane7_data (plane_data[7]),
    .plane7_status (plane_status[7]),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // test controls
  int   errors;
  int   cycle;
  int   grant_percent;
  int   drain_percent;
  int   status_percent;
  bit   ample_credit;
  bit   full_frames;
  bit   slice_idle [SLICES];

  // Cycle count and the distributor's own reset register. Cycle 0 after a reset, where since_reset is 0,
  // is the first cycle in which the distributor's reset register is released, and the epoch moves on in
  // every cycle of reset.
  logic dut_reset_n;
  int   since_reset;
  int   reset_epoch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    dut_reset_n <= rst_n;
    if (!dut_reset_n) begin
      since_reset <= 0;
      reset_epoch <= reset_epoch + 1;
    end else if (since_reset < 1000000) begin
      since_reset <= since_reset + 1;
    end
  end

  // plane model state
  cell_record_t     expected [PLANES][$];
  logic [2*BEAT_W-1:0] receiving [PLANES];
  int               beats_in [PLANES];
  int               first_cycle [PLANES];
  int               occupancy [PLANES];
  int               owed [PLANES];
  int               answer_cycle [PLANES][$];
  int               answer_credit [PLANES][$];
  int               answer_epoch [PLANES][$];
  int               answer_delay [PLANES];
  int               answer_value [PLANES];
  int               stray_at [PLANES];
  int               stale_due [PLANES];
  int               ignore_requests [PLANES];
  int               requests_seen [PLANES];
  int               last_request [PLANES];
  int               cells_received [PLANES];
  int               latency_exact;
  int               latency_long;
  int               latency_short;
  bit               drain_stop;
  bit               drain_hold [PLANES];
  bit               plane_quiet [PLANES];
  logic [QUEUES-1:0] mirror_bitmap [PLANES];
  logic [QUEUES-1:0] mirror_backlog;
  bit               duplicate_answer [PLANES];

  bit               status_override [PLANES];

  // Planes that free each cell a fixed time after its last link beat and return its credit at once
  int               plane_depth [PLANES];
  int               service_min [PLANES];
  int               service_max [PLANES];
  int               free_due [PLANES][$];

  // slice drivers
  int unsigned    frame_due [SLICES][$];
  int unsigned    frame_cells [SLICES][$];
  logic [15:0]    frame_number [SLICES][$];
  logic [15:0]    frame_count [SLICES];
  logic [2*BEAT_W-1:0] current_cell [SLICES];
  int             frames_granted;
  int             slice_cells [SLICES];
  int             go_low_starts;
  int             go_high_starts;

  function automatic logic [2*BEAT_W-1:0] make_cell(int s, logic [15:0] number, int k, int n);
    logic [2*BEAT_W-1:0] bits;
    for (int w = 0; w < 2 * BEAT_W / 32; w++) begin
      bits[32*w +: 32] = $urandom;
    end
    if (k >= n) begin
      bits[2*BEAT_W-1:64] = '0;
    end
    bits[63:0] = '0;
    bits[6:0] = 7'($urandom_range(0, 127));
    bits[7] = (k >= n);
    bits[10:8] = 3'(k);
    bits[14:11] = 4'(n);
    bits[39:16] = (k >= n) ? 24'd0 : {8'(s), number};
    bits[63:48] = number;
    return bits;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        frame_due[s].delete();
        frame_cells[s].delete();
        frame_number[s].delete();
        frame_count[s] <= '0;
        slice_valid[s] <= 1'b0;
        slice_first[s] <= 1'b0;
        slice_pad[s] <= 1'b0;
        slice_data[s] <= '0;
      end else begin
        // grant at a frame start with frame_go
        if (frame_start[s]) begin
          if (frame_go[s]) begin
            go_high_starts++;
          end else begin
            go_low_starts++;
          end
          if (frame_go[s] && !slice_idle[s] && $urandom_range(0, 99) < grant_percent) begin
            int cells;
            cells = full_frames ? FRAME_CELLS : $urandom_range(1, FRAME_CELLS);
            slice_cells[s] += cells;
            frame_due[s].push_back(cycle + FRAME_LATENCY);
            frame_cells[s].push_back(cells);
            frame_number[s].push_back(frame_count[s]);
            frame_count[s] <= frame_count[s] + 16'd1;
            frames_granted++;
          end
        end

        // beat for the next cycle
        slice_valid[s] <= 1'b0;
        slice_first[s] <= 1'b0;
        slice_pad[s] <= 1'b0;
        slice_data[s] <= 'x;
        if (frame_due[s].size() != 0) begin
          int beat;
          beat = cycle + 1 - int'(frame_due[s][0]);
          if (beat >= 0 && beat < 2 * FRAME_CELLS) begin
            int k;
            cell_record_t record;
            k = beat / 2;
            if (beat % 2 == 0) begin
              current_cell[s] = make_cell(s, frame_number[s][0], k, frame_cells[s][0]);
              record.data = current_cell[s];
              record.source = 2'(s);
              record.emitted = cycle + 1;
              expected[k].push_back(record);
            end
            slice_valid[s] <= 1'b1;
            slice_first[s] <= (beat % 2 == 0);
            slice_pad[s] <= (k >= int'(frame_cells[s][0]));
            slice_data[s] <= current_cell[s][BEAT_W*(beat%2) +: BEAT_W];
            if (beat == 2 * FRAME_CELLS - 1) begin
              void'(frame_due[s].pop_front());
              void'(frame_cells[s].pop_front());
              void'(frame_number[s].pop_front());
            end
          end
        end
      end
    end
  end

  // A slice refused a frame is served before any other slice is granted twice
  bit                waiting [SLICES];
  logic [SLICES-1:0] granted_while_waiting [SLICES];

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || !dut_reset_n) begin
        waiting[s] = 1'b0;
      end else if (frame_start[s] && frame_go[s]) begin
        waiting[s] = 1'b0;
        for (int r = 0; r < SLICES; r++) begin
          if (r != s && waiting[r]) begin
            if (granted_while_waiting[r][s]) begin
              $error("slice %0d refused a frame while slice %0d was granted twice", r, s);
              errors++;
            end
            granted_while_waiting[r][s] = 1'b1;
          end
        end
      end else if (frame_start[s] && !waiting[s]) begin
        waiting[s] = 1'b1;
        granted_while_waiting[s] = '0;
      end
    end
  end

  // plane models
  task automatic receive_cell(int p);
    cell_record_t record;
    logic [2*BEAT_W-1:0] want;
    int latency;
    if (test_mode) begin
      return;
    end
    if (expected[p].size() == 0) begin
      $error("plane %0d: cell received with none expected", p);
      errors++;
      return;
    end
    record = expected[p].pop_front();
    want = record.data;
    want[41:40] = record.source;
    if (receiving[p] !== want) begin
      $error("plane %0d: cell differs from the next one expected (frame %0d of slice %0d)", p,
             record.data[63:48], record.source);
      errors++;
    end
    if (receiving[p][10:8] !== 3'(p)) begin
      $error("plane %0d: cell carries slot %0d", p, receiving[p][10:8]);
      errors++;
    end
    if (receiving[p][41:40] !== record.source) begin
      $error("plane %0d: source slice field %0d, sent by slice %0d", p, receiving[p][41:40], record.source);
      errors++;
    end
    latency = first_cycle[p] - int'(record.emitted);
    if (latency < CELL_LATENCY) begin
      $error("plane %0d: cell latency %0d below %0d", p, latency, CELL_LATENCY);
      latency_short++;
      errors++;
    end else if (latency == CELL_LATENCY) begin
      latency_exact++;
    end else begin
      latency_long++;
      if (ample_credit) begin
        $error("plane %0d: cell latency %0d with credit in hand", p, latency);
        errors++;
      end
    end
    occupancy[p]++;
    cells_received[p]++;
    if (service_max[p] > 0) begin
      int due;
      due = cycle + $urandom_range(service_min[p], service_max[p]);
      if (free_due[p].size() != 0 && due < free_due[p][$]) begin
        due = free_due[p][$];
      end
      free_due[p].push_back(due);
    end
    if (occupancy[p] > plane_depth[p]) begin
      $error("plane %0d: buffer overrun, %0d cells", p, occupancy[p]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      logic [STATUS_W-1:0] word;
      int segment;

      // link
      if (plane_first[p] && !plane_valid[p]) begin
        if (plane_data[p] !== '0) begin
          $error("plane %0d: credit request with nonzero data", p);
          errors++;
        end
        if (beats_in[p] != 0) begin
          $error("plane %0d: credit request inside a cell", p);
          errors++;
        end
        if (requests_seen[p] == 0 || since_reset <= cycle - last_request[p]) begin
          if (since_reset != REQUEST_PERIOD) begin
            $error("plane %0d: first credit request in cycle %0d after reset", p, since_reset);
            errors++;
          end
        end else if (cycle - last_request[p] != REQUEST_PERIOD) begin
          $error("plane %0d: credit request repeated after %0d cycles", p, cycle - last_request[p]);
          errors++;
        end
        requests_seen[p]++;
        last_request[p] = cycle;
        if (ignore_requests[p] > 0) begin
          ignore_requests[p]--;
        end else if (answer_delay[p] > 0) begin
          // slow plane: the answer counts the buffer as it is when the request arrives
          answer_cycle[p].push_back(cycle + answer_delay[p]);
          answer_credit[p].push_back(plane_depth[p] - occupancy[p] - owed[p]);
          answer_epoch[p].push_back(reset_epoch);
        end else begin
          answer_cycle[p].push_back(cycle + $urandom_range(3, 30));
          answer_credit[p].push_back(-1);
          answer_epoch[p].push_back(reset_epoch);
          if (duplicate_answer[p]) begin
            stale_due[p] = cycle + 200;
          end
        end
      end else if (plane_valid[p]) begin
        if (plane_first[p] != (beats_in[p] == 0)) begin
          $error("plane %0d: first flag on link beat %0d", p, beats_in[p]);
          errors++;
          beats_in[p] = 0;
        end
        if (beats_in[p] == 0) begin
          first_cycle[p] = cycle;
        end
        receiving[p][LINK_W*beats_in[p] +: LINK_W] = plane_data[p];
        beats_in[p]++;
        if (beats_in[p] == 4) begin
          receive_cell(p);
          beats_in[p] = 0;
        end
      end else if (beats_in[p] != 0) begin
        if (since_reset > 3) begin
          $error("plane %0d: cell cut short after %0d beats", p, beats_in[p]);
          errors++;
        end
        beats_in[p] = 0;
      end

      // draining
      if (service_max[p] > 0) begin
        while (free_due[p].size() != 0 && cycle + 1 >= free_due[p][0]) begin
          void'(free_due[p].pop_front());
          occupancy[p]--;
          owed[p]++;
        end
      end else if (!drain_stop && !drain_hold[p] && occupancy[p] > 0 && $urandom_range(0, 99) < drain_percent) begin
        occupancy[p]--;
        owed[p]++;
      end

      // status word for the next cycle
      word = $urandom;
      word[31] = 1'b0;
      segment = $urandom_range(0, 7);
      if (!dut_reset_n) begin
        answer_value[p] = -1;
      end
      if (answer_cycle[p].size() != 0 && cycle >= answer_cycle[p][0]) begin
        int credit;
        credit = answer_credit[p].pop_front();
        if (credit < 0) begin
          credit = plane_depth[p] - occupancy[p] - owed[p];
        end
        word[31] = 1'b1;
        word[27:24] = 4'd0;
        word[23] = 1'b1;
        word[22:16] = 7'(credit);
        void'(answer_cycle[p].pop_front());
        if (answer_epoch[p].pop_front() == reset_epoch) begin
          answer_value[p] = credit;
        end
      end else if (dut_reset_n && since_reset + 1 == stray_at[p]) begin
        word[31] = 1'b1;
        word[27:24] = 4'd0;
        word[23] = 1'b1;
        word[22:16] = 7'd127;
      end else if (stale_due[p] != 0 && cycle >= stale_due[p]) begin
        word[31] = 1'b1;
        word[27:24] = 4'd0;
        word[23] = 1'b1;
        word[22:16] = 7'd127;
        stale_due[p] = 0;
      end else if (!plane_quiet[p] && ((service_max[p] > 0) ? (owed[p] > 0) : ($urandom_range(0, 99) < status_percent))) begin
        int returned;
        returned = (owed[p] > 15) ? 15 : owed[p];
        owed[p] -= returned;
        word[31] = 1'b1;
        word[27:24] = 4'(returned);
        word[23] = 1'b0;
      end
      if (word[31]) begin
        word[30:28] = 3'(segment);
        word[15:0] = 16'($urandom) & 16'($urandom);
      end
      if (!status_override[p]) begin
        plane_status[p] <= word;
      end
    end
  end

  // Mirror of the bitmap registers and the backlog registers, to check the backlog path cycle by cycle
  always @(posedge clk) begin
    logic [QUEUES-1:0] merged;
    merged = '0;
    for (int p = 0; p < PLANES; p++) begin
      merged = merged | mirror_bitmap[p];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (dut_reset_n && slice_backlog[s] !== mirror_backlog) begin
        $error("slice %0d backlog differs from the OR of the bitmaps %0d cycles earlier", s, BACKLOG_LATENCY);
        errors++;
      end
    end
    if (!dut_reset_n) begin
      mirror_backlog <= '0;
      for (int p = 0; p < PLANES; p++) begin
        mirror_bitmap[p] <= '0;
      end
    end else begin
      mirror_backlog <= merged;
      for (int p = 0; p < PLANES; p++) begin
        if (plane_status[p][31]) begin
          mirror_bitmap[p][16*plane_status[p][30:28] +: 16] <= plane_status[p][15:0];
        end
      end
    end
  end

  // probes into each plane and FIFO checks
  logic [5:0]         probe_level [PLANES];
  logic [6:0]         probe_credit [PLANES];
  logic               probe_running [PLANES];
  logic [QUEUES-1:0]  probe_bitmap [PLANES];
  logic               running_before [PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : g_fifo_check
    assign probe_level[p] = u_dut.g_plane[p].u_fifo.level;
    assign probe_credit[p] = u_dut.g_plane[p].u_link.credit;
    assign probe_running[p] = u_dut.g_plane[p].u_link.running;
    assign probe_bitmap[p] = u_dut.g_plane[p].u_status.bitmap;

    // A link may start running only on the answer to a request sent since its reset, loaded as sent.
    always @(posedge clk) begin
      running_before[p] <= probe_running[p];
      if (dut_reset_n && probe_running[p] === 1'b1 && running_before[p] === 1'b0) begin
        if (answer_value[p] < 0) begin
          $error("plane %0d: link runs with credit %0d and no answer since its reset", p, probe_credit[p]);
          errors++;
        end else if (probe_credit[p] != 7'(answer_value[p])) begin
          $error("plane %0d: link loaded credit %0d, answer was %0d", p, probe_credit[p], answer_value[p]);
          errors++;
        end
      end
    end

    always @(posedge clk) begin
      if (dut_reset_n) begin
        if (u_dut.g_plane[p].u_fifo.level > 6'd32) begin
          $error("plane %0d: FIFO level %0d", p, u_dut.g_plane[p].u_fifo.level);
          errors++;
        end
        if (u_dut.g_plane[p].u_fifo.write_second && u_dut.g_plane[p].u_fifo.level == 6'd32) begin
          $error("plane %0d: FIFO overflow", p);
          errors++;
        end
        if (test_mode && u_dut.g_plane[p].u_fifo.memory_enable) begin
          $error("plane %0d: SRAM enabled in test mode", p);
          errors++;
        end
        if (u_dut.g_plane[p].u_fifo.writing &&
            (u_dut.g_plane[p].u_fifo.read_start || u_dut.g_plane[p].u_fifo.read_second)) begin
          $error("plane %0d: FIFO read and write in one cycle", p);
          errors++;
        end
      end
    end
  end

  // register access
  // The test sequence drives and samples on the falling edge, away from the distributor's clock edge.
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    waited = 1;
    while (!reg_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (waited != ACK_LATENCY) begin
      $error("register 0x%03h: acknowledged %0d cycles after the request", address, waited);
      errors++;
    end
    result = reg_rdata;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] result);
    register_access(1'b0, address, 32'd0, result);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    if (ignored !== 32'd0) begin
      $error("register 0x%03h: write answered with data", address);
      errors++;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Lets all cells drain to the planes, then checks that none is missing
  task automatic drain_all(string step);
    grant_percent = 0;
    wait_cycles(400);
    for (int p = 0; p < PLANES; p++) begin
      check(expected[p].size() == 0, $sformatf("%s: plane %0d still expects %0d cells", step, p, expected[p].size()));
      check(probe_level[p] == 6'd0, $sformatf("%s: plane %0d FIFO not empty", step, p));
    end
  endtask

  task automatic flush_expected();
    for (int p = 0; p < PLANES; p++) begin
      expected[p].delete();
    end
  endtask

  // A core reset of 5 cycles at the port. The cells inside the distributor are lost.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    flush_expected();
    wait_cycles(3);
    @(negedge clk);
    flush_expected();
    rst_n = 1'b1;
  endtask

  // Runs 1,500 cycles to settle, then counts each slice's cells over 3,000 cycles. Every busy slice must
  // take at least half the cells of the busiest.
  task automatic shared_frames(string step);
    int start_count [SLICES];
    int taken [SLICES];
    int most;
    string counts;
    wait_cycles(1500);
    for (int s = 0; s < SLICES; s++) begin
      start_count[s] = slice_cells[s];
    end
    wait_cycles(3000);
    most = 0;
    counts = "";
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = slice_cells[s] - start_count[s];
      most = (taken[s] > most) ? taken[s] : most;
      counts = {counts, $sformatf(" %0d", taken[s])};
    end
    $display("%s: cells taken by slices 0 to 3 in 3,000 cycles:%s", step, counts);
    check(most > 0, $sformatf("%s: no slice took a cell", step));
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_idle[s]) begin
        check(2 * taken[s] >= most, $sformatf("%s: busy slice %0d took %0d cells while another took %0d", step,
                                              s, taken[s], most));
      end
    end
  endtask

  // test sequence
  logic [31:0] value;
  int          low_before;
  int          high_before;
  int          sent_before [PLANES];
  int          request_cycle;
  int          requests_before;
  int          seen_cycle;

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    grant_percent = 0;
    drain_percent = 60;
    status_percent = 50;
    ample_credit = 1'b0;
    full_frames = 1'b0;
    drain_stop = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      slice_idle[s] = 1'b0;
      slice_cells[s] = 0;
    end
    for (int p = 0; p < PLANES; p++) begin
      plane_depth[p] = PLANE_DEPTH;
      service_min[p] = 0;
      service_max[p] = 0;
      plane_status[p] = '0;
      occupancy[p] = 0;
      owed[p] = 0;
      answer_delay[p] = 0;
      answer_value[p] = -1;
      stray_at[p] = -1;
      stale_due[p] = 0;
      drain_hold[p] = 1'b0;
      requests_seen[p] = 0;
      beats_in[p] = 0;
      cells_received[p] = 0;
      plane_quiet[p] = 1'b0;
      status_override[p] = 1'b0;
      duplicate_answer[p] = 1'b0;
      ignore_requests[p] = 0;
    end
    // Plane 6 lets two requests pass, and plane 5 sends a stale absolute word after its answer. Plane 7
    // sends an absolute word in cycle 500 after reset and plane 4 one in cycle 1,024, with its request.
    ignore_requests[6] = 2;
    duplicate_answer[5] = 1'b1;
    stray_at[7] = 500;
    stray_at[4] = REQUEST_PERIOD;

    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;

    // start with traffic while every link waits for its first request
    grant_percent = 100;
    wait_cycles(600);
    for (int p = 0; p < PLANES; p++) begin
      check(probe_running[p] == 1'b0, $sformatf("plane %0d runs before its first request", p));
      check(cells_received[p] == 0, $sformatf("plane %0d sent cells before its first request", p));
      check(requests_seen[p] == 0, $sformatf("plane %0d sent a request in the first 600 cycles", p));
    end
    check(go_low_starts > 0, "frame_go stayed high while no link had credit");
    check(probe_level[6] >= 6'd20, "plane 6 FIFO did not fill while waiting");
    wait_cycles(REQUEST_PERIOD);
    check(probe_running[6] == 1'b0, "plane 6 runs before its answer");
    check(cells_received[6] == 0, "plane 6 sent cells while waiting");
    check(probe_running[4] == 1'b1 && probe_running[7] == 1'b1, "plane 4 or 7 not running after its answer");
    wait_cycles(2 * REQUEST_PERIOD);
    check(requests_seen[6] == 3, $sformatf("plane 6 saw %0d credit requests, not 3", requests_seen[6]));
    stray_at[7] = -1;
    stray_at[4] = -1;
    check(probe_running[6] == 1'b1, "plane 6 not running after its answer");
    high_before = go_high_starts;
    wait_cycles(300);
    check(go_high_starts > high_before, "frame_go did not recover after plane 6 got credit");
    drain_all("start");
    $display("start: %0d frames granted, %0d frame starts without go", frames_granted, go_low_starts);

    // light load with credit in hand: every cell takes exactly 5 edges
    ample_credit = 1'b1;
    grant_percent = 30;
    wait_cycles(1500);
    drain_all("light load");
    ample_credit = 1'b0;

    // full load
    grant_percent = 100;
    wait_cycles(1500);

    // credit stall: the planes stop draining, FIFOs fill and frame_go falls
    low_before = go_low_starts;
    drain_stop = 1'b1;
    wait_cycles(1500);
    check(go_low_starts > low_before + 100, "frame_go did not fall in the credit stall");
    for (int p = 0; p < PLANES; p++) begin
      check(occupancy[p] == PLANE_DEPTH, $sformatf("plane %0d buffer at %0d in the stall", p, occupancy[p]));
      check(probe_credit[p] == 7'd0, $sformatf("plane %0d credit left in the stall", p));
    end
    high_before = go_high_starts;
    drain_stop = 1'b0;
    wait_cycles(1500);
    check(go_high_starts > high_before + 100, "frame_go did not recover after the stall");
    drain_all("credit stall");

    // register map, with the planes sending no status words
    for (int p = 0; p < PLANES; p++) begin
      plane_quiet[p] = 1'b1;
    end
    wait_cycles(5);
    register_read(12'h000, value);
    check(value == 32'h0000_00ff, $sformatf("CTRL reads 0x%08h", value));
    for (int p = 0; p < PLANES; p++) begin
      register_read(12'(32'h010 + 4 * p), value);
      check(value[8] == 1'b1, $sformatf("plane %0d PLANE_STATUS not running", p));
      check(value[21:16] == 6'd0, $sformatf("plane %0d PLANE_STATUS level %0d", p, value[21:16]));
      check(value[6:0] == probe_credit[p], $sformatf("plane %0d PLANE_STATUS credit", p));
      check(value[6:0] != 7'd0, $sformatf("plane %0d PLANE_STATUS shows no credit", p));
      register_read(12'(32'h040 + 4 * p), value);
      check(value == 32'(cells_received[p]), $sformatf("plane %0d CELLS_SENT %0d, received %0d", p, value,
                                                     cells_received[p]));
      for (int w = 0; w < 4; w++) begin
        register_read(12'(32'h100 + 16 * p + 4 * w), value);
        check(value == probe_bitmap[p][32*w +: 32], $sformatf("plane %0d BITMAP word %0d", p, w));
      end
    end
    register_read(12'h004, value);
    check(value == 32'd0, "CREDIT_ERRORS set without a bad status word");
    register_read(12'h800, value);
    check(value == 32'd0, "unmapped register reads nonzero");
    register_write(12'h050, 32'd0);
    register_read(12'h050, value);
    check(value == 32'd0, "CELLS_SENT 4 not cleared by a write");
    cells_received[4] = 0;
    for (int p = 0; p < PLANES; p++) begin
      plane_quiet[p] = 1'b0;
    end

    // a disabled plane sends nothing and its FIFO holds
    grant_percent = 100;
    register_write(12'h000, 32'h0000_00fb);
    for (int p = 0; p < PLANES; p++) begin
      sent_before[p] = cells_received[p];
    end
    wait_cycles(600);
    check(cells_received[2] == sent_before[2], "disabled plane 2 sent cells");
    check(probe_level[2] >= 6'd20, "disabled plane 2 FIFO did not hold its cells");
    check(cells_received[3] > sent_before[3], "plane 3 stopped when plane 2 was disabled");
    register_write(12'h000, 32'h0000_00ff);
    drain_all("plane disable");
    register_read(12'h050, value);
    check(value == 32'(cells_received[4]), "CELLS_SENT 4 after clearing");

    // backlog latency: a status word at the pins in cycle c shows at every slice's backlog port in c + 2
    // first clear segment 7 on every plane
    for (int p = 0; p < PLANES; p++) begin
      status_override[p] = 1'b1;
    end
    @(negedge clk);
    for (int p = 0; p < PLANES; p++) begin
      plane_status[p] = {1'b1, 3'd7, 4'd0, 1'b0, 7'd0, 16'h0000};
    end
    @(negedge clk);
    for (int p = 0; p < PLANES; p++) begin
      plane_status[p] = '0;
    end
    wait_cycles(3);
    @(negedge clk);
    check(slice_backlog[0][127:112] == 16'h0000, "backlog segment 7 not cleared");
    plane_status[1] = {1'b1, 3'd7, 4'd0, 1'b0, 7'd0, 16'h8001};
    request_cycle = cycle;
    seen_cycle = -1;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      plane_status[1] = '0;
      if (seen_cycle < 0 && slice_backlog[0][127] && slice_backlog[3][112]) begin
        seen_cycle = cycle;
      end
    end
    check(seen_cycle - request_cycle == BACKLOG_LATENCY,
          $sformatf("backlog bit seen %0d cycles after its status word", seen_cycle - request_cycle));
    $display("backlog: status word at the pins to the slice backlog ports in %0d cycles", seen_cycle - request_cycle);
    for (int p = 0; p < PLANES; p++) begin
      status_override[p] = 1'b0;
    end

    // a bad status word that would take the credit past 127 saturates it and sets the error flag
    grant_percent = 0;
    wait_cycles(50);
    status_override[3] = 1'b1;
    wait_cycles(5);
    repeat (10) begin
      @(negedge clk);
      plane_status[3] = {1'b1, 3'd0, 4'd15, 1'b0, 7'd0, 16'h0000};
    end
    @(negedge clk);
    plane_status[3] = '0;
    wait_cycles(4);
    check(probe_credit[3] == 7'd127, "plane 3 credit did not saturate at 127");
    register_read(12'h004, value);
    check(value == 32'h0000_0008, $sformatf("CREDIT_ERRORS reads 0x%08h after saturation", value));
    register_write(12'h004, 32'h0000_0008);
    register_read(12'h004, value);
    check(value == 32'd0, "CREDIT_ERRORS not cleared by writing 1");
    status_override[3] = 1'b0;

    // Core reset in mid-traffic. The planes keep their buffers and answer with an absolute credit, and
    // planes 2 and 3 send absolute words in cycles 1,023 and 2 after reset, before any request.
    grant_percent = 100;
    drain_percent = 20;
    stray_at[2] = REQUEST_PERIOD - 1;
    stray_at[3] = 2;
    wait_cycles(150);
    core_reset();
    wait_cycles(3000);
    drain_percent = 60;
    drain_all("core reset");
    for (int p = 0; p < PLANES; p++) begin
      check(probe_running[p] == 1'b1, $sformatf("plane %0d not running after the reset", p));
    end
    stray_at[2] = -1;
    stray_at[3] = -1;

    // Two core resets within one request round trip. Plane 0 holds 60 cells and does not drain, and it
    // answers each request 60 cycles late with the space it had when the request arrived. The first reset
    // comes 40 cycles after the link's request, while the answer is on its way, and the second one 36
    // cycles after the first ends. The link must send nothing in between, then load exactly 4 credits.
    grant_percent = 100;
    drain_hold[0] = 1'b1;
    plane_quiet[0] = 1'b1;
    answer_delay[0] = 60;
    requests_before = requests_seen[0];
    core_reset();
    occupancy[0] = PLANE_DEPTH - 4;
    owed[0] = 0;
    for (int i = 0; i < 2 * REQUEST_PERIOD && requests_seen[0] == requests_before; i++) begin
      @(negedge clk);
    end
    check(requests_seen[0] > requests_before, "plane 0 sent no request after the reset");
    wait_cycles(40);
    core_reset();
    sent_before[0] = cells_received[0];
    wait_cycles(36);
    check(probe_running[0] == 1'b0, "plane 0 runs between the two resets");
    core_reset();
    check(cells_received[0] == sent_before[0],
          $sformatf("plane 0 sent %0d cells between the two resets", cells_received[0] - sent_before[0]));
    wait_cycles(REQUEST_PERIOD + 200);
    check(probe_running[0] == 1'b1, "plane 0 not running after the second reset");
    check(occupancy[0] == PLANE_DEPTH, $sformatf("plane 0 buffer at %0d after the second reset", occupancy[0]));
    check(probe_credit[0] == 7'd0, "plane 0 credit left with its buffer full");
    drain_hold[0] = 1'b0;
    plane_quiet[0] = 1'b0;
    answer_delay[0] = 0;
    drain_all("two core resets");

    // A plane that limits the frames shares them among the busy slices. Plane 0 holds one cell and frees
    // it 5 cycles after its last link beat, the other planes free cells after 4 to 12 cycles, and only
    // slices 0 and 2 have cells, eight to every frame.
    for (int i = 0; i < 1000; i++) begin
      int left;
      left = 0;
      for (int p = 0; p < PLANES; p++) begin
        left += occupancy[p] + owed[p];
      end
      if (left == 0) begin
        break;
      end
      @(negedge clk);
    end
    for (int p = 0; p < PLANES; p++) begin
      check(occupancy[p] == 0 && owed[p] == 0, $sformatf("plane %0d keeps %0d cells and %0d credits", p,
                                                        occupancy[p], owed[p]));
      service_min[p] = (p == 0) ? 5 : 4;
      service_max[p] = (p == 0) ? 5 : 12;
    end
    plane_depth[0] = 1;
    core_reset();
    wait_cycles(REQUEST_PERIOD + 60);
    check(probe_running[0] == 1'b1 && probe_credit[0] == 7'd1, "plane 0 not running with 1 credit");
    full_frames = 1'b1;
    slice_idle[1] = 1'b1;
    slice_idle[3] = 1'b1;
    grant_percent = 100;
    shared_frames("plane 0 freeing after 5 cycles, slices 0 and 2 busy");

    // plane 0 freeing after 8 cycles with three busy slices, and after 21 with all four
    service_min[0] = 8;
    service_max[0] = 8;
    slice_idle[1] = 1'b0;
    shared_frames("plane 0 freeing after 8 cycles, slices 0 to 2 busy");
    service_min[0] = 21;
    service_max[0] = 21;
    slice_idle[3] = 1'b0;
    shared_frames("plane 0 freeing after 21 cycles, all slices busy");

    // plane 6 holding two cells and freeing them after 5 to 8 cycles, all slices busy
    grant_percent = 0;
    service_min[0] = 4;
    service_max[0] = 12;
    wait_cycles(800);
    drain_all("plane 0 limiting");
    plane_depth[0] = PLANE_DEPTH;
    plane_depth[6] = 2;
    service_min[6] = 5;
    service_max[6] = 8;
    core_reset();
    wait_cycles(REQUEST_PERIOD + 60);
    check(probe_running[6] == 1'b1 && probe_credit[6] == 7'd2, "plane 6 not running with 2 credits");
    grant_percent = 100;
    shared_frames("plane 6 holding two cells, all slices busy");
    full_frames = 1'b0;
    grant_percent = 0;
    wait_cycles(400);
    drain_all("plane 6 limiting");
    plane_depth[6] = PLANE_DEPTH;
    for (int p = 0; p < PLANES; p++) begin
      service_min[p] = 0;
      service_max[p] = 0;
      occupancy[p] -= free_due[p].size();
      owed[p] += free_due[p].size();
      free_due[p].delete();
    end

    // test mode holds every SRAM's chip enable low, also under traffic
    grant_percent = 100;
    wait_cycles(100);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(200);
    @(negedge clk);
    test_mode = 1'b0;
    grant_percent = 0;


    $display("cells: %0d with latency %0d, %0d longer, %0d shorter", latency_exact, CELL_LATENCY, latency_long,
             latency_short);
    $display("frames granted %0d, frame starts without go %0d", frames_granted, go_low_starts);
    if (errors == 0) begin
      $display("PASS itm_distributor_tb");
    end else begin
      $error("FAIL itm_distributor_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("FAIL itm_distributor_tb: time-out");
    $finish;
  end

endmodule

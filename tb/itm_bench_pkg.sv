// Shared bench state: cell formats, error count and the cell scoreboard
package itm_bench_pkg;

  localparam int SLICES = 4;
  localparam int PLANES = 8;
  localparam int PORTS = 128;
  localparam int FRAME_CELLS = 8;
  localparam int CELL_DEPTH = 512;
  localparam int ERRORS_SHOWN = 25;

  longint unsigned cycle;
  int errors;

  // set while a core reset holds the design's ports quiet
  bit core_held;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] q);
    logic [6:0] r;
    for (int i = 0; i < 7; i++) begin
      r[i] = q[6 - i];
    end
    return r;
  endfunction

  // Payload words are a hash of the cell tag, so a wrong, mixed or shifted payload shows.
  function automatic logic [31:0] payload_word(input logic [31:0] tag, input int index);
    logic [31:0] x;
    x = tag * 32'h9e37_79b1 + 32'(index) * 32'h7f4a_7c15;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  // tag = source slice and sequence number of the cell within its line
  function automatic logic [31:0] make_tag(input int slice, input int unsigned seq);
    return {slice[1:0], seq[29:0]};
  endfunction

  // Bits 511:64 of a cell; the header field [63:0] is left zero.
  function automatic logic [511:0] cell_payload(input logic [31:0] tag);
    logic [511:0] whole;
    whole = '0;
    whole[95:64] = tag;
    for (int w = 3; w < 16; w++) begin
      whole[32*w +: 32] = payload_word(tag, w);
    end
    return whole;
  endfunction

  // line header: [6:0] port, [7] reserved, [31:8] descriptor, [63:32] reserved
  function automatic logic [63:0] line_header(input logic [6:0] port, input logic [23:0] desc,
                                              input logic junk_bit, input logic [31:0] junk_word);
    return {junk_word, desc, junk_bit, port};
  endfunction

  typedef struct {
    logic [6:0]  port;
    int          n;
    logic [7:0]  got;
    logic [7:0][31:0] seq;
  } frame_record;

  typedef struct {
    int         frame;
    logic [6:0] port;
    int         n;
  } grant_record;

  class cell_board;

    // cells created by the line sources, by slice and sequence number
    int unsigned next_seq [SLICES];
    logic [6:0]  port_of [SLICES][int];
    logic [23:0] desc_of [SLICES][int];

    // accepted cells not yet seen on a plane, per slice and port, in order of entry
    int unsigned expect_q [SLICES*PORTS][$];
    int unsigned outstanding;

    // frames being put together from the plane links
    frame_record frames [SLICES][int];
    bit          frame_known [SLICES];
    int          frame_next [SLICES];
    bit          link_known [SLICES][PLANES];
    int          link_frame [SLICES][PLANES];

    // counts since the last clear
    int unsigned entered_count [SLICES];
    int unsigned real_count [SLICES];
    int unsigned pad_count [SLICES];
    int unsigned frame_count [SLICES];
    int unsigned plane_cells [PLANES];
    int unsigned forgiven;

    // retired frames per slice, for tests that check the grant order
    grant_record grants [SLICES][$];

    // throughput window; at full load every plane also sees the slices strictly in turn
    bit          window_open;
    int unsigned window_real [SLICES];
    int          last_source [PLANES];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        next_seq[s] = 0;
        frame_known[s] = 0;
        frame_next[s] = 0;
        for (int p = 0; p < PLANES; p++) begin
          link_known[s][p] = 0;
        end
      end
      outstanding = 0;
      forgiven = 0;
      window_open = 0;
      for (int p = 0; p < PLANES; p++) begin
        last_source[p] = -1;
      end
      clear_counts();
    endfunction

    function void clear_counts();
      for (int s = 0; s < SLICES; s++) begin
        entered_count[s] = 0;
        real_count[s] = 0;
        pad_count[s] = 0;
        frame_count[s] = 0;
        window_real[s] = 0;
      end
      for (int p = 0; p < PLANES; p++) begin
        plane_cells[p] = 0;
      end
    endfunction

    function int unsigned new_cell(input int slice, input logic [6:0] port, input logic [23:0] desc);
      int unsigned seq;
      seq = next_seq[slice];
      next_seq[slice]++;
      port_of[slice][seq] = port;
      desc_of[slice][seq] = desc;
      return seq;
    endfunction

    // the data beat of the cell was accepted by the line port
    function void entered(input int slice, input int unsigned seq);
      expect_q[slice*PORTS + port_of[slice][seq]].push_back(seq);
      outstanding++;
      entered_count[slice]++;
    endfunction

    // a cell whose header went in before a core reset and whose data beat came after it
    function void dropped(input int slice, input int unsigned seq);
      port_of[slice].delete(seq);
      desc_of[slice].delete(seq);
    endfunction

    function int queued(input int slice, input int port);
      return expect_q[slice*PORTS + port].size();
    endfunction

    // cells still queued in the slice: a frame that has shown any slot on a plane has left it
    function int held(input int slice, input int port);
      int total;
      int key;
      total = expect_q[slice*PORTS + port].size();
      if (frames[slice].first(key)) begin
        do begin
          if (frames[slice][key].port == port) begin
            total -= frames[slice][key].n;
          end
        end while (frames[slice].next(key));
      end
      return total;
    endfunction

    // the oldest cell still queued in the slice
    function int unsigned held_head(input int slice, input int port);
      int skip;
      skip = expect_q[slice*PORTS + port].size() - held(slice, port);
      return expect_q[slice*PORTS + port][skip];
    endfunction

    function int slice_outstanding(input int slice);
      int total;
      total = 0;
      for (int q = 0; q < PORTS; q++) begin
        total += expect_q[slice*PORTS + q].size();
      end
      return total;
    endfunction

    // one whole 4-beat cell from a plane link
    function void cell_arrived(input int plane, input logic [255:0] beat0, input logic [255:0] beat1);
      logic [511:0] whole;
      logic [6:0]   port;
      logic         pad;
      int           slot;
      int           n;
      logic [23:0]  desc;
      int           slice;
      int           frame;
      logic [31:0]  tag;
      int unsigned  seq;
      logic [511:0] expected;

      whole = {beat1, beat0};
      port = whole[6:0];
      pad = whole[7];
      slot = int'(whole[10:8]);
      n = int'(whole[14:11]);
      desc = whole[39:16];
      slice = int'(whole[41:40]);
      frame = int'(whole[63:48]);
      plane_cells[plane]++;

      if ($isunknown(whole)) begin
        fail($sformatf("plane %0d: cell has unknown bits: %h", plane, whole));
        return;
      end
      if (slot != plane) begin
        fail($sformatf("plane %0d: slot field %0d differs from the plane", plane, slot));
      end
      if (whole[15] !== 1'b0 || whole[47:42] !== 6'd0) begin
        fail($sformatf("plane %0d: reserved header bits set: %h", plane, whole[63:0]));
      end
      if (n < 1 || n > FRAME_CELLS) begin
        fail($sformatf("plane %0d: n = %0d out of range (header %h)", plane, n, whole[63:0]));
        return;
      end
      if (pad != (slot >= n)) begin
        fail($sformatf("plane %0d slice %0d frame %0d: pad = %0d in slot %0d with n = %0d",
                       plane, slice, frame, pad, slot, n));
      end

      if (window_open) begin
        if (last_source[plane] >= 0 && slice != (last_source[plane] + 1) % SLICES) begin
          fail($sformatf("plane %0d: a cell of slice %0d follows one of slice %0d at full load",
                         plane, slice, last_source[plane]));
        end
        last_source[plane] = slice;
      end

      // frame numbers per slice and plane
      if (link_known[slice][plane] && frame != ((link_frame[slice][plane] + 1) & 16'hffff)) begin
        fail($sformatf("plane %0d slice %0d: frame %0d follows frame %0d",
                       plane, slice, frame, link_frame[slice][plane]));
      end
      link_known[slice][plane] = 1;
      link_frame[slice][plane] = frame;
      if (!frame_known[slice]) begin
        if (frame != 0) begin
          fail($sformatf("plane %0d slice %0d: first frame after reset is numbered %0d", plane, slice, frame));
        end
        frame_known[slice] = 1;
        frame_next[slice] = frame;
      end

      if (pad) begin
        seq = 0;
        if (desc !== 24'd0 || whole[511:64] !== '0) begin
          fail($sformatf("plane %0d slice %0d frame %0d: pad cell with a descriptor or payload", plane, slice, frame));
        end
      end else begin
        tag = whole[95:64];
        seq = int'(tag[29:0]);
        expected = cell_payload(tag);
        if (int'(tag[31:30]) != slice) begin
          fail($sformatf("plane %0d: cell of line %0d carries source slice %0d", plane, tag[31:30], slice));
          return;
        end
        if (!port_of[slice].exists(seq)) begin
          fail($sformatf("plane %0d slice %0d: unknown or repeated cell %0d (header %h)", plane, slice, seq, whole[63:0]));
          return;
        end
        if (whole[511:64] !== expected[511:64]) begin
          fail($sformatf("plane %0d slice %0d cell %0d: payload differs", plane, slice, seq));
        end
        if (port !== port_of[slice][seq]) begin
          fail($sformatf("plane %0d slice %0d cell %0d: port %0d, entered for %0d", plane, slice, seq, port, port_of[slice][seq]));
        end
        if (desc !== desc_of[slice][seq]) begin
          fail($sformatf("plane %0d slice %0d cell %0d: descriptor %h, entered with %h", plane, slice, seq, desc, desc_of[slice][seq]));
        end
        if (window_open) begin
          window_real[slice]++;
        end
      end

      // collect the frame
      if (!frames[slice].exists(frame)) begin
        frames[slice][frame].port = port;
        frames[slice][frame].n = n;
        frames[slice][frame].got = '0;
        frames[slice][frame].seq = '0;
      end
      if (frames[slice][frame].port != port || frames[slice][frame].n != n) begin
        fail($sformatf("plane %0d slice %0d frame %0d: port %0d n %0d, other slots said port %0d n %0d",
                       plane, slice, frame, port, n, frames[slice][frame].port, frames[slice][frame].n));
      end
      if (frames[slice][frame].got[slot]) begin
        fail($sformatf("plane %0d slice %0d frame %0d: slot %0d seen twice", plane, slice, frame, slot));
      end
      frames[slice][frame].got[slot] = 1'b1;
      frames[slice][frame].seq[slot] = seq;
      retire(slice);
    endfunction

    // Frames leave in frame order once all eight slots are in, because the planes
    // deliver the slots of one frame at different times.
    function void retire(input int slice);
      frame_record record;
      int key;
      // an associative array must not be read at a missing key, which would create it
      forever begin
        key = frame_next[slice];
        if (!frame_known[slice] || !frames[slice].exists(key)) begin
          break;
        end
        record = frames[slice][key];
        if (record.got != 8'hff) begin
          break;
        end
        for (int k = 0; k < record.n; k++) begin
          take(slice, record.port, record.seq[k], key);
        end
        real_count[slice] += record.n;
        pad_count[slice] += FRAME_CELLS - record.n;
        frame_count[slice]++;
        grants[slice].push_back('{frame: key, port: record.port, n: record.n});
        frames[slice].delete(key);
        frame_next[slice] = (key + 1) & 16'hffff;
      end
    endfunction

    function void take(input int slice, input logic [6:0] port, input int unsigned seq, input int frame);
      int index;
      int unsigned want;
      index = slice*PORTS + port;
      if (expect_q[index].size() == 0) begin
        fail($sformatf("slice %0d port %0d frame %0d: cell %0d sent, none expected", slice, port, frame, seq));
        return;
      end
      want = expect_q[index][0];
      if (want != seq) begin
        fail($sformatf("slice %0d port %0d frame %0d: cell %0d sent where cell %0d was next",
                       slice, port, frame, seq, want));
        return;
      end
      void'(expect_q[index].pop_front());
      outstanding--;
      port_of[slice].delete(seq);
      desc_of[slice].delete(seq);
    endfunction

    // After a core reset every cell still inside the design is gone. Whatever arrived of
    // unfinished frames must still be in order; the rest is forgiven.
    function void flush();
      int index;
      int found;
      frame_record record;
      for (int s = 0; s < SLICES; s++) begin
        retire(s);
        while (frames[s].num() > 0) begin
          int key;
          void'(frames[s].first(key));
          record = frames[s][key];
          for (int k = 0; k < record.n; k++) begin
            if (record.got[k]) begin
              index = s*PORTS + record.port;
              found = -1;
              for (int i = 0; i < expect_q[index].size(); i++) begin
                if (expect_q[index][i] == record.seq[k]) begin
                  found = i;
                  break;
                end
              end
              if (found < 0) begin
                fail($sformatf("slice %0d frame %0d: cell %0d out of order before the reset", s, key, record.seq[k]));
              end else begin
                for (int i = 0; i < found; i++) begin
                  void'(expect_q[index].pop_front());
                  outstanding--;
                  forgiven++;
                end
                void'(expect_q[index].pop_front());
                outstanding--;
              end
            end
          end
          frames[s].delete(key);
        end
        for (int q = 0; q < PORTS; q++) begin
          forgiven += expect_q[s*PORTS + q].size();
          outstanding -= expect_q[s*PORTS + q].size();
          expect_q[s*PORTS + q].delete();
        end
        frame_known[s] = 0;
        for (int p = 0; p < PLANES; p++) begin
          link_known[s][p] = 0;
        end
      end
    endfunction

    function void report_left();
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < PORTS; q++) begin
          if (expect_q[s*PORTS + q].size() > 0) begin
            fail($sformatf("slice %0d port %0d: %0d cells never arrived (first %0d)",
                           s, q, expect_q[s*PORTS + q].size(), expect_q[s*PORTS + q][0]));
          end
        end
        if (frames[s].num() > 0) begin
          int key;
          void'(frames[s].first(key));
          fail($sformatf("slice %0d: %0d frames never completed (frame %0d port %0d n %0d slots %b, next frame %0d)",
                         s, frames[s].num(), key, frames[s][key].port, frames[s][key].n, frames[s][key].got,
                         frame_next[s]));
        end
      end
    endfunction

  endclass

  cell_board board;

  // line source settings and counts, one entry per slice
  localparam int ITEM_CELLS = 0;
  localparam int ITEM_ORPHAN_DATA = 1;
  localparam int ITEM_LONE_HEADER = 2;
  localparam int ITEM_IDLE = 3;

  typedef struct {
    int         kind;
    logic [6:0] port;
    int         count;
  } line_item;

  bit          line_trains [SLICES];
  int          line_gap_percent [SLICES];
  int          line_train_max [SLICES];
  int          line_pause_percent [SLICES];
  int          line_split_percent [SLICES];
  logic [6:0]  line_ports [SLICES][$];
  line_item    line_items [SLICES][$];
  int unsigned line_orphans [SLICES];
  bit          line_busy [SLICES];

  // plane model settings and state, one entry per plane
  int           plane_capacity [PLANES];
  bit           plane_drain [PLANES];
  int           plane_drain_percent [PLANES];
  int           plane_answer_delay [PLANES];
  int           plane_skip_requests [PLANES];
  int           plane_invalid_percent [PLANES];
  logic [127:0] plane_backlog [PLANES];
  int           plane_bogus_return [PLANES];
  int           plane_bogus_absolute [PLANES];
  int           plane_status_delay [PLANES];
  longint       plane_answer_after [PLANES];
  bit           plane_waiting [PLANES];
  longint       plane_disabled_at [PLANES];
  int           plane_occupancy [PLANES];
  int           plane_requests [PLANES];
  int           plane_answers [PLANES];
  int           plane_cuts [PLANES];
  longint       plane_last_request [PLANES];
  longint       plane_request_gap [PLANES];
  bit           plane_request_open [PLANES];

  function automatic void push_cells(input int slice, input logic [6:0] port, input int count);
    line_items[slice].push_back('{kind: ITEM_CELLS, port: port, count: count});
  endfunction

  function automatic void push_idle(input int slice, input int cycles);
    line_items[slice].push_back('{kind: ITEM_IDLE, port: 7'd0, count: cycles});
  endfunction

  function automatic void push_orphan_data(input int slice);
    line_items[slice].push_back('{kind: ITEM_ORPHAN_DATA, port: 7'd0, count: 1});
  endfunction

  function automatic void push_lone_header(input int slice);
    line_items[slice].push_back('{kind: ITEM_LONE_HEADER, port: 7'd0, count: 1});
  endfunction

  function automatic bit line_idle(input int slice);
    return !line_trains[slice] && line_items[slice].size() == 0 && !line_busy[slice];
  endfunction

  function automatic void planes_default();
    for (int p = 0; p < PLANES; p++) begin
      plane_capacity[p] = 64;
      plane_drain[p] = 1;
      plane_drain_percent[p] = 100;
      plane_answer_delay[p] = 2;
      plane_skip_requests[p] = 0;
      plane_invalid_percent[p] = 10;
      plane_backlog[p] = '0;
      plane_bogus_return[p] = 0;
      plane_bogus_absolute[p] = -1;
      plane_status_delay[p] = 0;
      plane_answer_after[p] = 0;
      plane_disabled_at[p] = -1;
    end
  endfunction

  function automatic void lines_default();
    for (int s = 0; s < SLICES; s++) begin
      line_trains[s] = 0;
      line_gap_percent[s] = 0;
      line_train_max[s] = 24;
      line_pause_percent[s] = 0;
      line_split_percent[s] = 0;
      line_ports[s].delete();
      line_items[s].delete();
    end
  endfunction

endpackage

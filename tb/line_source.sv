// Line-side cell source for one slice
module line_source #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         ready,
  input  int           epoch,
  output logic         valid,
  output logic         first,
  output logic [255:0] data
);

  import itm_bench_pkg::*;

  localparam int BEAT_NONE = 0;
  localparam int BEAT_HEADER = 1;
  localparam int BEAT_DATA = 2;
  localparam int BEAT_ORPHAN = 3;

  // current beat and the cell it belongs to
  int           beat_kind;
  int unsigned  beat_seq;
  logic [511:0] beat_cell;
  int           header_epoch;
  int           train_left;
  int           pause_left;
  int           split_left;
  logic [6:0]   train_port;

  initial begin
    valid = 1'b0;
    first = 1'b0;
    data = '0;
    beat_kind = BEAT_NONE;
    train_left = 0;
    pause_left = 0;
    split_left = 0;
    train_port = '0;
    line_orphans[SLICE] = 0;
    line_busy[SLICE] = 0;
  end

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Next beat: the data beat of a started cell, then scripted items, then random trains.
  task automatic next_beat();
    logic [23:0]  desc;
    logic [6:0]   port;
    logic [255:0] beat;
    int unsigned  seq;

    // the data beat may follow its header after a few idle cycles
    if (beat_kind == BEAT_HEADER && split_left == 0 && valid && $urandom_range(99) < line_split_percent[SLICE]) begin
      split_left = 1 + $urandom_range(2);
    end
    if (beat_kind == BEAT_HEADER && split_left > 0) begin
      split_left--;
      valid <= 1'b0;
      return;
    end
    if (beat_kind == BEAT_HEADER) begin
      beat_kind = BEAT_DATA;
      valid <= 1'b1;
      first <= 1'b0;
      data <= beat_cell[511:256];
      return;
    end

    beat_kind = BEAT_NONE;
    valid <= 1'b0;
    first <= 1'b0;

    if (line_items[SLICE].size() > 0) begin
      case (line_items[SLICE][0].kind)
        ITEM_IDLE: begin
          line_items[SLICE][0].count--;
          if (line_items[SLICE][0].count <= 0) begin
            void'(line_items[SLICE].pop_front());
          end
          return;
        end
        ITEM_ORPHAN_DATA: begin
          void'(line_items[SLICE].pop_front());
          beat_kind = BEAT_ORPHAN;
          valid <= 1'b1;
          first <= 1'b0;
          data <= random_beat();
          return;
        end
        ITEM_LONE_HEADER: begin
          void'(line_items[SLICE].pop_front());
          beat_kind = BEAT_ORPHAN;
          valid <= 1'b1;
          first <= 1'b1;
          data <= random_beat();
          return;
        end
        default: begin
          port = line_items[SLICE][0].port;
          line_items[SLICE][0].count--;
          if (line_items[SLICE][0].count <= 0) begin
            void'(line_items[SLICE].pop_front());
          end
        end
      endcase
    end else if (line_trains[SLICE]) begin
      if (pause_left > 0) begin
        pause_left--;
        return;
      end
      if ($urandom_range(99) < line_gap_percent[SLICE]) begin
        return;
      end
      // a pause of one to two frames between trains
      if (train_left == 0 && $urandom_range(99) < line_pause_percent[SLICE]) begin
        pause_left = 15 + $urandom_range(16);
        return;
      end
      if (train_left == 0) begin
        train_left = 1 + $urandom_range(line_train_max[SLICE] - 1);
        train_port = line_ports[SLICE][$urandom_range(line_ports[SLICE].size() - 1)];
      end
      train_left--;
      port = train_port;
    end else begin
      return;
    end

    // reserved header bits are random and must be ignored
    desc = 24'($urandom);
    seq = board.new_cell(SLICE, port, desc);
    beat_seq = seq;
    beat_cell = cell_payload(make_tag(SLICE, seq));
    beat = beat_cell[255:0];
    beat[63:0] = line_header(port, desc, 1'($urandom), $urandom);
    beat_kind = BEAT_HEADER;
    valid <= 1'b1;
    first <= 1'b1;
    data <= beat;
  endtask

  always @(posedge clk) begin
    if (valid && ready === 1'b1) begin
      case (beat_kind)
        BEAT_HEADER: begin
          header_epoch = epoch;
        end
        BEAT_DATA: begin
          if (header_epoch == epoch) begin
            board.entered(SLICE, beat_seq);
          end else begin
            // the slice was reset after the header, so it drops this beat as an orphan
            board.dropped(SLICE, beat_seq);
            line_orphans[SLICE]++;
          end
          beat_kind = BEAT_NONE;
        end
        default: begin
          line_orphans[SLICE]++;
          beat_kind = BEAT_NONE;
        end
      endcase
      next_beat();
    end else if (!valid) begin
      next_beat();
    end
    line_busy[SLICE] = valid || beat_kind != BEAT_NONE;
  end

endmodule

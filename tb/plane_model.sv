// Fabric plane: takes link cells into a buffer of its own and returns credit and backlog
module plane_model #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         reset_window,
  input  logic         link_valid,
  input  logic         link_first,
  input  logic [127:0] link_data,
  output logic [31:0]  status
);

  import itm_bench_pkg::*;

  int           pending_return;
  int           answer_timer;
  int           beat;
  logic [127:0] beats [4];
  logic [2:0]   segment;

  initial begin
    status = '0;
    pending_return = 0;
    answer_timer = 0;
    beat = 0;
    segment = '0;
    plane_occupancy[PLANE] = 0;
    plane_requests[PLANE] = 0;
    plane_answers[PLANE] = 0;
    plane_cuts[PLANE] = 0;
    plane_request_open[PLANE] = 0;
    plane_last_request[PLANE] = 0;
    plane_request_gap[PLANE] = 0;
  end

  function automatic logic [31:0] status_word(input logic [3:0] returned, input logic absolute,
                                              input logic [6:0] credit);
    logic [31:0] word;
    word[31] = 1'b1;
    word[30:28] = segment;
    word[27:24] = returned;
    word[23] = absolute;
    word[22:16] = credit;
    word[15:0] = plane_backlog[PLANE][16*segment +: 16];
    return word;
  endfunction

  task automatic cut(input string why);
    if (reset_window) begin
      plane_cuts[PLANE]++;
    end else begin
      fail($sformatf("plane %0d: cell cut short outside a core reset (%s)", PLANE, why));
    end
    beat = 0;
  endtask

  // link side
  always @(posedge clk) begin
    if (link_valid === 1'b1) begin
      if (link_first === 1'b1) begin
        if (beat != 0) begin
          cut("a new cell started");
        end
        if (plane_request_open[PLANE]) begin
          fail($sformatf("plane %0d: cell sent before the absolute credit answer", PLANE));
        end
        if (plane_occupancy[PLANE] >= plane_capacity[PLANE]) begin
          fail($sformatf("plane %0d: buffer overflow (%0d cells held, room for %0d)",
                         PLANE, plane_occupancy[PLANE], plane_capacity[PLANE]));
        end
        beats[0] = link_data;
        beat = 1;
      end else if (beat == 0) begin
        fail($sformatf("plane %0d: link beat without a first beat", PLANE));
      end else begin
        beats[beat] = link_data;
        beat++;
        if (beat == 4) begin
          beat = 0;
          plane_occupancy[PLANE]++;
          board.cell_arrived(PLANE, {beats[1], beats[0]}, {beats[3], beats[2]});
        end
      end
    end else begin
      if ((link_valid !== 1'b0 || $isunknown(link_first)) && !reset_window) begin
        fail($sformatf("plane %0d: link control unknown (valid %b first %b)", PLANE, link_valid, link_first));
      end
      if (beat != 0) begin
        cut("valid fell");
      end
      if (link_first === 1'b1) begin
        plane_requests[PLANE]++;
        plane_request_gap[PLANE] = longint'(cycle) - plane_last_request[PLANE];
        plane_last_request[PLANE] = longint'(cycle);
        if (link_data !== '0) begin
          fail($sformatf("plane %0d: credit request with data %h", PLANE, link_data));
        end
        if (plane_skip_requests[PLANE] > 0) begin
          plane_skip_requests[PLANE]--;
        end else if (!plane_request_open[PLANE]) begin
          plane_request_open[PLANE] = 1;
          answer_timer = plane_answer_delay[PLANE];
        end
      end
    end

    if (plane_drain[PLANE] && plane_occupancy[PLANE] > 0 && $urandom_range(99) < plane_drain_percent[PLANE]) begin
      plane_occupancy[PLANE]--;
      pending_return++;
    end
  end

  // status side
  always @(posedge clk) begin
    logic [3:0] returned;
    bit         answer;
    answer = 0;
    if (plane_request_open[PLANE]) begin
      if (answer_timer > 0) begin
        answer_timer--;
      end else begin
        answer = 1;
      end
    end
    returned = (pending_return > 15) ? 4'd15 : 4'(pending_return);
    if (answer) begin
      // The answer leaves out credit still owed, which later words return as usual.
      status <= status_word(4'd0, 1'b1, 7'(plane_capacity[PLANE] - plane_occupancy[PLANE] - pending_return));
      plane_request_open[PLANE] = 0;
      plane_answers[PLANE]++;
      segment = segment + 3'd1;
    end else if (plane_bogus_absolute[PLANE] >= 0) begin
      // a running link ignores the absolute field but takes the returned one
      pending_return -= int'(returned);
      status <= status_word(returned, 1'b1, 7'(plane_bogus_absolute[PLANE]));
      plane_bogus_absolute[PLANE] = -1;
      segment = segment + 3'd1;
    end else if (plane_bogus_return[PLANE] > 0) begin
      status <= status_word(4'(plane_bogus_return[PLANE]), 1'b0, 7'($urandom));
      plane_bogus_return[PLANE] = 0;
      segment = segment + 3'd1;
    end else if ($urandom_range(99) < plane_invalid_percent[PLANE]) begin
      // invalid words carry random bits, which must be ignored
      status <= {1'b0, 31'($urandom)};
    end else begin
      pending_return -= int'(returned);
      status <= status_word(returned, 1'b0, 7'($urandom));
      segment = segment + 3'd1;
    end
  end

endmodule

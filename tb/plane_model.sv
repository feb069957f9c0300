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
  longint       answer_due [$];
  logic [31:0]  channel [$];
  bit           channel_answer [$];
  bit           request_since_reset;
  bit           powered_up;
  int           beat;
  logic [127:0] beats [4];
  logic [2:0]   segment;

  initial begin
    status = '0;
    pending_return = 0;
    request_since_reset = 0;
    powered_up = 0;
    beat = 0;
    segment = '0;
    plane_occupancy[PLANE] = 0;
    plane_requests[PLANE] = 0;
    plane_answers[PLANE] = 0;
    plane_cuts[PLANE] = 0;
    plane_request_open[PLANE] = 0;
    plane_waiting[PLANE] = 1;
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
  // After a core reset the link may load only an answer that reaches the pins after its own
  // first request, so the plane counts the link as waiting until it has sent one.
  always @(posedge clk) begin
    if (core_held) begin
      plane_waiting[PLANE] = 1;
      request_since_reset = 0;
      powered_up = 1;
    end

    // Until the first reset has settled the link pins hold whatever state the design
    // powered up in, so nothing is judged there.
    if (powered_up) begin
      if (link_valid === 1'b1) begin
        if (link_first === 1'b1) begin
          if (beat != 0) begin
            cut("a new cell started");
          end
          if (plane_disabled_at[PLANE] >= 0 && longint'(cycle) > plane_disabled_at[PLANE] + 4) begin
            fail($sformatf("plane %0d: cell started %0d cycles after the plane was disabled", PLANE,
                           longint'(cycle) - plane_disabled_at[PLANE]));
          end
          if (plane_waiting[PLANE]) begin
            fail($sformatf("plane %0d: cell sent after a core reset before an answer to the link's request reached it", PLANE));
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
          request_since_reset = 1;
          if (link_data !== '0) begin
            fail($sformatf("plane %0d: credit request with data %h", PLANE, link_data));
          end
          if (plane_skip_requests[PLANE] > 0) begin
            plane_skip_requests[PLANE]--;
          end else begin
            answer_due.push_back(longint'(cycle) + plane_answer_delay[PLANE] > plane_answer_after[PLANE]
                                 ? longint'(cycle) + plane_answer_delay[PLANE] : plane_answer_after[PLANE]);
          end
          plane_request_open[PLANE] = answer_due.size() > 0;
        end
      end

      if (plane_drain[PLANE] && plane_occupancy[PLANE] > 0 && $urandom_range(99) < plane_drain_percent[PLANE]) begin
        plane_occupancy[PLANE]--;
        pending_return++;
      end
    end
  end

  // status side
  // Every request gets its own answer, in order. A nonzero status delay passes every word
  // through a delay line, as a long status channel would.
  always @(posedge clk) begin
    logic [3:0]  returned;
    logic [31:0] word;
    bit          answer;
    bit          out_answer;
    if (channel.size() > plane_status_delay[PLANE]) begin
      // the delay was shortened: catch up before making new words
      status <= channel.pop_front();
      out_answer = channel_answer.pop_front();
    end else begin
      answer = answer_due.size() > 0 && answer_due[0] <= longint'(cycle);
      returned = (pending_return > 15) ? 4'd15 : 4'(pending_return);
      if (answer) begin
        // The answer leaves out credit still owed, which later words return as usual.
        word = status_word(4'd0, 1'b1, 7'(plane_capacity[PLANE] - plane_occupancy[PLANE] - pending_return));
        void'(answer_due.pop_front());
        plane_request_open[PLANE] = answer_due.size() > 0;
        plane_answers[PLANE]++;
        segment = segment + 3'd1;
      end else if (plane_bogus_absolute[PLANE] >= 0) begin
        // a running link ignores the absolute field but takes the returned one
        pending_return -= int'(returned);
        word = status_word(returned, 1'b1, 7'(plane_bogus_absolute[PLANE]));
        plane_bogus_absolute[PLANE] = -1;
        segment = segment + 3'd1;
      end else if (plane_bogus_return[PLANE] > 0) begin
        word = status_word(4'(plane_bogus_return[PLANE]), 1'b0, 7'($urandom));
        plane_bogus_return[PLANE] = 0;
        segment = segment + 3'd1;
      end else if ($urandom_range(99) < plane_invalid_percent[PLANE]) begin
        // invalid words carry random bits, which must be ignored
        word = {1'b0, 31'($urandom)};
      end else begin
        pending_return -= int'(returned);
        word = status_word(returned, 1'b0, 7'($urandom));
        segment = segment + 3'd1;
      end
      channel.push_back(word);
      channel_answer.push_back(answer);
      if (channel.size() > plane_status_delay[PLANE]) begin
        status <= channel.pop_front();
        out_answer = channel_answer.pop_front();
      end else begin
        status <= '0;
        out_answer = 0;
      end
    end
    // a request on the link in this same cycle counts as earlier than the word now leaving
    if (out_answer && (request_since_reset || (link_first === 1'b1 && link_valid === 1'b0))) begin
      plane_waiting[PLANE] = 0;
    end
  end

endmodule

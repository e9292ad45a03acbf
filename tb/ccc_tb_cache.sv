module ccc_tb_cache
  import ccc_tb_pkg::*;
  import ccc_tb_scoreboard::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [23:0]  spill_qp,
  output logic [3:0]   spill_type,
  output logic [511:0] spill_data,
  output logic         fillreq_valid,
  input  logic         fillreq_ready,
  output logic [23:0]  fillreq_qp,
  output logic [3:0]   fillreq_type,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [23:0]  fill_qp,
  input  logic [3:0]   fill_type,
  input  logic [1:0]   fill_status,
  input  logic [511:0] fill_data
);

  int beat;
  int reset_edges;
  longint unsigned spill_beat_edge;
  // input buffer and staging: a beat costs BEAT_CYCLES of an allowance that grows one a cycle up to eight beats
  int spill_budget = 8 * BEAT_CYCLES;
  bit spill_seen;
  longint unsigned fill_beat_edge;
  bit fill_beat_seen;
  // output and spare registers: data beats at one every BEAT_CYCLES, up to four ahead after a stall
  int fill_budget = 4 * BEAT_CYCLES;
  longint unsigned fill_accepted;
  bit fill_seen;
  bit fill_waiting;
  logic [541:0] fill_seen_payload;
  int response_beats;
  logic [23:0] response_qp;
  logic [3:0] response_type;
  logic [1:0] response_status;
  context_t response_data;

  initial begin
    spill_valid = 0;
    spill_qp = '0;
    spill_type = '0;
    spill_data = '0;
    fillreq_valid = 0;
    fillreq_qp = '0;
    fillreq_type = '0;
    fill_ready = 0;
    beat = 0;
    fill_seen = 0;
    fill_waiting = 0;
    response_beats = 0;
  end

  function automatic beat_t idle_pattern();
    return {16{edge_count[31:0] ^ 32'hA5C3_0F96}};
  endfunction

  // spill and fill-request ports, in one process so that a fill can be offered with a spill's last beat
  always @(posedge clk) begin
    bit offer_spill;
    bit offer_fill;
    if (!rst_n) begin
      reset_edges++;
      if (judging && reset_edges >= RESET_ENTRY_EDGES && (spill_ready !== 0 || fillreq_ready !== 0))
        fail($sformatf("lane %0d: spill_ready %b fillreq_ready %b in reset", LANE, spill_ready, fillreq_ready));
      beat = 0;
      fill_seen = 0;
      spill_seen = 0;
      spill_budget = 8 * BEAT_CYCLES;
      offer_spill = offer_in_reset[LANE] && spill_queue[LANE].size() > 0;
      offer_fill = offer_in_reset[LANE] && fill_queue[LANE].size() > 0;
    end else begin
      reset_edges = 0;
      spill_budget = spill_budget >= 8 * BEAT_CYCLES ? 8 * BEAT_CYCLES : spill_budget + 1;
      if (judging && $isunknown({spill_ready, fillreq_ready}))
        fail($sformatf("lane %0d: spill_ready or fillreq_ready unknown", LANE));
      if (spill_valid && spill_ready === 1) begin
        if (judging && spill_budget < BEAT_CYCLES) fast_spill_beats[LANE]++;
        spill_budget = spill_budget < BEAT_CYCLES ? 0 : spill_budget - BEAT_CYCLES;
        spill_beat_edge = edge_count;
        spill_seen = 1;
        if (beat == 0) begin
          spill_starts[LANE]++;
          spill_start_edge[LANE] = edge_count;
        end
        if (beat == 3) begin
          record_spill(LANE, spill_queue[LANE][0].qp, spill_queue[LANE][0].context_type, spill_queue[LANE][0].data);
          void'(spill_queue[LANE].pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (spill_valid && !spill_ready) offer_spill = 1;
      else offer_spill = spill_queue[LANE].size() > 0 && !chance(spill_gap_pct[LANE]);

      if (judging && fill_seen && fillreq_ready === 1 && edge_count - fill_accepted < CONTEXT_CYCLES)
        fail($sformatf("lane %0d: fillreq_ready high %0d edges after a fill request", LANE, edge_count - fill_accepted));
      if (fillreq_valid && fillreq_ready === 1) begin
        record_fill_request(LANE, fill_queue[LANE][0].qp, fill_queue[LANE][0].context_type);
        void'(fill_queue[LANE].pop_front());
        fill_accepted = edge_count;
        fill_seen = 1;
        fill_requests[LANE]++;
        fillreq_edge[LANE] = edge_count;
      end
      if (fillreq_valid && !fillreq_ready) offer_fill = 1;
      else if (fill_queue[LANE].size() == 0) offer_fill = 0;
      else if (fill_with_last_beat[LANE]) offer_fill = offer_spill && beat == 3 || spill_queue[LANE].size() == 0;
      else offer_fill = !chance(fillreq_gap_pct[LANE]);
    end

    spill_beat_now[LANE] = beat;

    #(drive_delay);
    spill_valid = offer_spill;
    if (offer_spill) begin
      spill_qp = spill_queue[LANE][0].qp;
      spill_type = spill_queue[LANE][0].context_type;
      spill_data = spill_queue[LANE][0].data[512*beat +: 512];
    end else begin
      spill_data = idle_pattern();
      spill_qp = ~spill_qp;
    end
    fillreq_valid = offer_fill;
    if (offer_fill) begin
      fillreq_qp = fill_queue[LANE][0].qp;
      fillreq_type = fill_queue[LANE][0].context_type;
    end else begin
      fillreq_qp = ~fillreq_qp;
      fillreq_type = ~fillreq_type;
    end
  end

  // fill port
  always @(posedge clk) begin
    bit ready;
    if (!rst_n) begin
      if (judging && reset_edges >= RESET_ENTRY_EDGES && fill_valid !== 0) fail($sformatf("lane %0d: fill_valid high in reset", LANE));
      fill_waiting = 0;
      response_beats = 0;
      fill_beat_seen = 0;
      fill_budget = 4 * BEAT_CYCLES;
      ready = 0;
    end else begin
      fill_budget = fill_budget >= 4 * BEAT_CYCLES ? 4 * BEAT_CYCLES : fill_budget + 1;
      if (judging && $isunknown(fill_valid)) fail($sformatf("lane %0d: fill_valid unknown", LANE));
      if (fill_waiting && (fill_valid !== 1 || {fill_qp, fill_type, fill_status, fill_data} !== fill_seen_payload))
        fail($sformatf("lane %0d: fill beat changed or dropped before fill_ready", LANE));
      if (fill_valid === 1 && fill_ready) begin
        if (fill_status == STATUS_OK) begin
          if (judging && fill_budget < BEAT_CYCLES) fast_fill_beats[LANE]++;
          fill_budget = fill_budget < BEAT_CYCLES ? 0 : fill_budget - BEAT_CYCLES;
        end
        fill_beat_edge = edge_count;
        fill_beat_seen = 1;
        if (response_beats == 0) begin
          response_qp = fill_qp;
          response_type = fill_type;
          response_status = fill_status;
          response_data = '0;
        end else if (fill_qp !== response_qp || fill_type !== response_type || fill_status !== response_status) begin
          fail($sformatf("lane %0d: fill beat %0d has queue pair %06h type %0d status %0d, beat 0 had %06h %0d %0d", LANE,
                         response_beats, fill_qp, fill_type, fill_status, response_qp, response_type, response_status));
        end
        response_data[512*response_beats +: 512] = fill_data;
        response_beats++;
        if (response_status != STATUS_OK || response_beats == 4) begin
          check_fill_response(LANE, response_qp, response_type, response_status, response_data);
          response_beats = 0;
        end
      end
      fill_waiting = fill_valid === 1 && !fill_ready;
      fill_seen_payload = {fill_qp, fill_type, fill_status, fill_data};
      ready = !fill_hold[LANE] && chance(fill_ready_pct[LANE]);
    end
    fill_beat_now[LANE] = response_beats;

    #(drive_delay);
    fill_ready = ready;
  end

endmodule

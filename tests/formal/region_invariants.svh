// Region protocol of ingest, slots and control, included by both region miters.
// States are compared by code: ingest DROP 0, PACKET 1, SYMBOL 2, FILL 3 and
// WAIT_SYMBOL1 4, control IDLE 0 to FINISH 6.
logic       ingest_filling;
logic [1:0] filling_ring_next;
logic [2:0] occupied;

always_comb begin
  ingest_filling = ingest.state inside {3'd2, 3'd3, 3'd4};
  filling_ring_next = (slots.filling_slot == 2'd2) ? 2'd0 : slots.filling_slot + 2'd1;
  for (int i = 0; i < 3; i++) begin
    occupied[i] = (3'((i + 3 - int'(slots.detect_slot)) % 3) < slots.used);
  end
end

always_comb begin
  assert (ingest.state <= 3'd4);
  assert (control.state <= 3'd6);
  assert (slots.fill_slot != 2'd3);
  assert (slots.filling_slot != 2'd3);
  assert (slots.detect_slot != 2'd3);
  assert (slots.used <= 2'd3);
  assert (slots.fill_slot == 2'((int'(slots.detect_slot) + int'(slots.used)) % 3));
  assert (slots.fill_slot == filling_ring_next || (slots.fill_slot == 2'd0 && slots.filling_slot == 2'd0));

  // Written slots hold a closed region
  for (int i = 0; i < 3; i++) begin
    if (slots.written[i]) begin
      assert (occupied[i]);
    end
  end

  // The closes still settling
  for (int k = 0; k < 6; k++) begin
    if (slots.close_delay[k]) begin
      assert (slots.close_slot[k] != 2'd3);
      assert (occupied[slots.close_slot[k]]);
      assert (!slots.written[slots.close_slot[k]]);
      for (int j = k + 1; j < 6; j++) begin
        assert (!(slots.close_delay[j] && slots.close_slot[j] == slots.close_slot[k]));
      end
    end
  end

  // Nothing opens in the cycle of a close
  if (slots.close_delay[0]) begin
    assert (slots.filling_slot == slots.close_slot[0]);
  end

  // The region being filled
  if (ingest_filling) begin
    assert (occupied[slots.filling_slot]);
    assert (!slots.written[slots.filling_slot]);
    assert (slots.fill_slot == filling_ring_next);
    for (int k = 0; k < 6; k++) begin
      assert (!(slots.close_delay[k] && slots.close_slot[k] == slots.filling_slot));
    end
  end

  // The detector works only on a written slot
  if (control.state != 3'd0) begin
    assert (slots.written[slots.detect_slot]);
  end
  if (control.report_pending) begin
    assert (control.state != 3'd0);
  end
end

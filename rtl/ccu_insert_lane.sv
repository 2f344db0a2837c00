// Calendar insert lane

module ccu_insert_lane
  import ccu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               fresh_valid,
  input  logic               fresh_entry,
  input  logic               fresh_kind,
  input  logic [LOCAL_W-1:0] fresh_local,
  input  logic [SLOT_W-1:0]  fresh_slot,
  input  logic [SLOT_W-1:0]  drain_pointer,
  input  logic               drain_plan,
  input  logic [SLOT_W-1:0]  nearest,
  input  logic [SLOT_W-1:0]  spread,
  input  logic [SLOT_W-1:0]  moved,
  input  logic               near_free,
  input  logic               granted,
  input  logic               stored,
  output logic               room,
  output logic               fresh_asks,
  output logic [3:0]         claimed,
  output logic               request_valid,
  output logic [WHEEL_W-1:0] request_slot,
  output logic               flight_valid,
  output logic               flight_kind,
  output logic [LOCAL_W-1:0] flight_local,
  output logic [WHEEL_W-1:0] flight_slot
);

  typedef enum logic [1:0] {
    EMPTY,
    WAITING,
    FLIGHT
  } status_t;

  // An entry in flight had its word read last cycle and is written or
  // spilled in this one. A new message is held before the table has decided
  // whether it needs an entry, and one that needs none is dropped in the
  // next cycle.
  typedef struct packed {
    status_t            status;
    logic               needed;
    logic               kind;
    logic [LOCAL_W-1:0] local_id;
    logic [SLOT_W-1:0]  slot;
  } pending_t;

  localparam logic signed [SLOT_W-1:0] FARTHEST = SLOT_W'(MAX_OFFSET);

  pending_t [1:0]     entry;
  logic [SLOT_W-1:0]  fresh_offset;
  logic [SLOT_W-1:0]  later_slot;
  logic [SLOT_W-1:0]  placed_slot;
  logic [1:0]         asking;
  logic               from_fresh;
  logic [WHEEL_W-1:0] asked_slot;
  logic [1:0][SLOT_W-1:0] held_offset;
  logic               overtaken;
  logic               movable;
  logic               spilling;
  logic [1:0]         target;
  logic [1:0]         in_flight;
  logic [1:0]         empty;
  logic [SLOT_W-1:0]  flight_offset;

  // A due entry goes to the slot after the one that the drain may read this
  // cycle (nearest) when no other lane can read that slot's bank now, else
  // LANE slots further (spread). Due entries from the four lanes then do not
  // queue on one bank. The far limit counts from the present pointer, so it
  // holds even when a planned drain does not take place.

  function automatic logic too_near(logic [SLOT_W-1:0] offset, logic plan);
    return $signed(offset) < $signed(SLOT_W'(plan) + 1'b1);
  endfunction

  assign fresh_offset = fresh_slot - drain_pointer;

  assign later_slot = ($signed(fresh_offset) > FARTHEST) ? drain_pointer + SLOT_W'(MAX_OFFSET) : fresh_slot;

  always_comb begin
    if (too_near(fresh_offset, drain_plan)) begin
      placed_slot = near_free ? nearest : spread;
    end else begin
      placed_slot = later_slot;
    end
  end

  // offsets of the held entries from the drain pointer
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      held_offset[i] = entry[i].slot - drain_pointer;
    end
  end

  // A spilling entry asks for the read of its next slot at once, else a
  // waiting entry asks, else a new message does. The read of a new message
  // goes out before the table has decided whether it needs an entry. A
  // waiting entry asks for its own slot. If the drain has come too near, the
  // read is dropped and the entry moves one slot past the nearest, so that a
  // drain advancing every cycle cannot overtake it again.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      empty[i]     = (entry[i].status == EMPTY) || !entry[i].needed;
      in_flight[i] = (entry[i].status == FLIGHT) && entry[i].needed;
    end
    flight_offset = held_offset[in_flight[1]];
    movable       = ($signed(flight_offset) < FARTHEST);
    spilling      = (in_flight != '0) && !stored && movable;
    asking[0]     = (entry[0].status == WAITING) && entry[0].needed && !spilling;
    asking[1]     = (entry[1].status == WAITING) && entry[1].needed && !spilling && !asking[0];
    from_fresh    = (asking == '0) && !spilling;
    target        = empty[0] ? 2'b01 : 2'b10;
    asked_slot    = entry[asking[1]].slot[WHEEL_W-1:0];
    overtaken     = too_near(held_offset[asking[1]], drain_plan);
    if (spilling) begin
      request_slot = entry[in_flight[1]].slot[WHEEL_W-1:0] + 1'b1;
    end else if (from_fresh) begin
      request_slot = placed_slot[WHEEL_W-1:0];
    end else begin
      request_slot = asked_slot;
    end
  end

  assign request_valid = spilling || !from_fresh || fresh_valid;

  // Load a new message into a free register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry[0].status <= EMPTY;
      entry[1].status <= EMPTY;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fresh_valid && target[i]) begin
          entry[i].needed   <= fresh_entry;
          entry[i].kind     <= fresh_kind;
          entry[i].local_id <= fresh_local;
          entry[i].slot     <= placed_slot;
          entry[i].status   <= (from_fresh && granted) ? FLIGHT : WAITING;
        end else if (empty[i]) begin
          entry[i].status <= EMPTY;
        end else if (in_flight[i]) begin
          if (stored) begin
            entry[i].status <= EMPTY;
          end else if (!movable) begin
            entry[i].status <= WAITING;
          end else begin
            entry[i].status <= granted ? FLIGHT : WAITING;
            entry[i].slot   <= entry[i].slot + 1'b1;
          end
        end else if (asking[i] && overtaken) begin
          entry[i].slot <= moved;
        end else if (asking[i] && granted) begin
          entry[i].status <= FLIGHT;
        end
      end
    end
  end

  // Tell the other lanes of a new message that this lane reads now
  assign fresh_asks = fresh_valid
                      && !(((entry[0].status == WAITING) && entry[0].needed)
                           || ((entry[1].status == WAITING) && entry[1].needed));

  // Mark every bank that this lane may read this cycle
  // The marks come from registers alone and compare no slots, to keep them
  // off the lanes' timing path: both waiting entries and the slot that a new
  // message carries, and in lane 0, which places a due entry in the nearest
  // slot, that slot for any new message. A spill is not marked, since only
  // the slot's count read from the SRAM tells it; it is rare, and then one of
  // the two reads waits a cycle.
  always_comb begin
    claimed = '0;
    for (int i = 0; i < 2; i++) begin
      if ((entry[i].status == WAITING) && entry[i].needed) begin
        claimed[entry[i].slot[1:0]] = 1'b1;
      end
    end
    if (fresh_valid) begin
      claimed[fresh_slot[1:0]] = 1'b1;
    end
    if (fresh_valid && (LANE == 0)) begin
      claimed[nearest[1:0]] = 1'b1;
    end
  end

  assign room         = (empty != '0);
  assign flight_valid = (in_flight != '0);
  assign flight_kind  = entry[in_flight[1]].kind;
  assign flight_local = entry[in_flight[1]].local_id;
  assign flight_slot  = entry[in_flight[1]].slot[WHEEL_W-1:0];

endmodule

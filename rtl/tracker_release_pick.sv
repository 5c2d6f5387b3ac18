// Round-robin release pick

module tracker_release_pick import rou_pkg::*; (
  input  logic [SLOTS-1:0]     request,
  input  logic [SLOT_BITS-1:0] last,
  output logic                 found,
  output logic [SLOT_BITS-1:0] slot,
  output logic [SLOTS-1:0]     picked
);

  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int OFFSET_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [GROUP_BITS-1:0]  last_group;
  logic [OFFSET_BITS-1:0] last_offset;
  logic [GROUP_SIZE-1:0]  after_last;
  logic [GROUPS-1:0]      is_last;
  logic [GROUPS-1:0]      from_last;

  assign last_group = last[SLOT_BITS-1:OFFSET_BITS];
  assign last_offset = last[OFFSET_BITS-1:0];

  // build the masks from the last released slot
  assign after_last = {GROUP_SIZE{1'b1}} << last_offset << 1;
  assign from_last = {GROUPS{1'b1}} << last_group;
  assign is_last = GROUPS'(1) << last_group;

  logic [GROUPS-1:0]      group_found;
  logic [GROUP_SIZE-1:0]  group_onehot [GROUPS];
  logic [OFFSET_BITS-1:0] group_offset [GROUPS];

  // find the first request of every group, past the last slot in its group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_SIZE-1:0] masked;

    assign masked = request[group*GROUP_SIZE +: GROUP_SIZE] & (is_last[group] ? after_last : '1);

    tracker_first_set #(
      .WIDTH (GROUP_SIZE)
    ) u_first (
      .request (masked),
      .found   (group_found[group]),
      .onehot  (group_onehot[group]),
      .index   (group_offset[group])
    );
  end

  // pick the first group from the last one on
  logic                  upper_found;
  logic                  lower_found;
  logic [GROUPS-1:0]     upper_choice;
  logic [GROUPS-1:0]     lower_choice;
  logic [GROUP_BITS-1:0] upper_group;
  logic [GROUP_BITS-1:0] lower_group;
  logic [GROUPS-1:0]     chosen;
  logic [GROUP_BITS-1:0] chosen_group;

  tracker_first_set #(
    .WIDTH (GROUPS)
  ) u_upper (
    .request (group_found & from_last),
    .found   (upper_found),
    .onehot  (upper_choice),
    .index   (upper_group)
  );

  tracker_first_set #(
    .WIDTH (GROUPS)
  ) u_lower (
    .request (group_found),
    .found   (lower_found),
    .onehot  (lower_choice),
    .index   (lower_group)
  );

  assign chosen = upper_found ? upper_choice : lower_choice;
  assign chosen_group = upper_found ? upper_group : lower_group;

  // The masks hide the requests at or below the last slot in its own group.
  // They come last in the order, and only when no other request waits, so
  // the OR of all groups then holds exactly those.
  logic [GROUP_SIZE-1:0]  folded;
  logic [GROUP_SIZE-1:0]  wrap_onehot;
  logic [OFFSET_BITS-1:0] wrap_offset;
  logic                   wrap;

  always_comb begin
    folded = '0;
    for (int group = 0; group < GROUPS; group++) begin
      folded |= request[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  tracker_first_set #(
    .WIDTH (GROUP_SIZE)
  ) u_wrap (
    .request (folded),
    .found   (found),
    .onehot  (wrap_onehot),
    .index   (wrap_offset)
  );

  assign wrap = !lower_found;

  // encode the slot
  logic [OFFSET_BITS-1:0] chosen_offset;

  always_comb begin
    chosen_offset = '0;
    for (int group = 0; group < GROUPS; group++) begin
      chosen_offset |= chosen[group] ? group_offset[group] : '0;
    end
  end

  assign slot = wrap ? {last_group, wrap_offset} : {chosen_group, chosen_offset};

  // mark the picked slot
  for (genvar group = 0; group < GROUPS; group++) begin : g_picked
    assign picked[group*GROUP_SIZE +: GROUP_SIZE] = ({GROUP_SIZE{chosen[group]}} & group_onehot[group])
                                                  | ({GROUP_SIZE{wrap & is_last[group]}} & wrap_onehot);
  end

endmodule

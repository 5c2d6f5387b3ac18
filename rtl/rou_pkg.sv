// Cuyo-ROU shared sizes

package rou_pkg;

  // waiter entries per bank
  localparam int WAITERS = 128;

  // queue depths seen across partition boundaries
  localparam int BANK_QUEUE = 8;
  localparam int ALLOC_QUEUE = 4;
  localparam int RETIRE_QUEUE = 8;

  // table and slot sizes
  localparam int INDEX_BITS = 11;
  localparam int TICKET_BITS = 8;
  localparam int SLOT_BITS = 9;
  localparam int SLOTS = 512;

endpackage

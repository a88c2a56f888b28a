// Operation kinds, arbiter sources and line buffer states of the slice

package l2_slice_pkg;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_READ,
    OP_WRITE,
    OP_SNOOP,
    OP_INSTALL,
    OP_MERGE,
    OP_STEP,
    OP_FIX,
    OP_MARCH
  } op_t;

  typedef enum logic [2:0] {
    SRC_NONE,
    SRC_REQUEST,
    SRC_BUFFER,
    SRC_WAIT,
    SRC_SNOOP,
    SRC_STEP,
    SRC_FIX,
    SRC_MARCH
  } source_t;

  typedef enum logic [2:0] {
    LB_FREE,
    LB_GATHER,
    LB_FETCH,
    LB_READY,
    LB_MERGE,
    LB_WB_LOAD,
    LB_WB_SEND,
    LB_WB_ACK
  } buffer_state_t;

endpackage

// Shared state between the top unit bench and its partition models
package top_unit_pkg;

  typedef struct {
    logic [1:0]   sink;
    logic [111:0] msg;
  } response_t;

  typedef struct {
    int          cycle;
    logic [1:0]  source;
    logic [63:0] msg;
  } arrival_t;

  typedef struct {
    int           cycle;
    logic [111:0] msg;
  } record_t;

  // core clock edge count, advanced at each falling edge
  int cycle;

  // bank models
  response_t bank_responses [4][$];
  arrival_t  bank_arrivals [4][$];
  int        inject_single [4];
  int        inject_double [4];
  int        bank_rsp_credit_pulses [4][3];

  // engine model
  logic [63:0] engine_lf_out [$];
  logic [63:0] engine_rl_req [$];
  logic [63:0] engine_rl_ack [$];
  logic [63:0] engine_replay [$];
  record_t     engine_commands [$];
  record_t     engine_lf_in [$];
  record_t     engine_rl_in [$];
  int          engine_credit_pulses [3];
  logic [5:0]  engine_occupancy = '0;

endpackage

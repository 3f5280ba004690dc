// Hold a request from a falling edge until ready has been seen, then withdraw it after the accepting edge
`define OFFER(clock, request, ready) \
  begin \
    @(negedge clock); \
    request = 1'b1; \
    #1; \
    while (!(ready)) @(negedge clock); \
    @(negedge clock); \
    request = 1'b0; \
  end

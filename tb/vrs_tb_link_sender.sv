`timescale 1ns/1ps

module vrs_tb_link_sender (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic         eop,
  output logic         eob,
  output logic [127:0] data
);

  // SETTINGS
  int gap_percent;            // chance of an idle cycle while a word waits
  bit gaps_in_hold;           // also idle while ready is low, so the allowance is not always used
  bit break_rule;             // ignore ready altogether
  bit hold;                   // send nothing until ready is seen high

  // STATE
  logic [129:0] words[$];     // eob, eop, data
  int low_run;                // words on the link in the current run of ready low
  int sent;
  int sent_in_hold;

  initial begin
    gap_percent = 0;
    gaps_in_hold = 0;
    break_rule = 0;
    hold = 0;
    low_run = 0;
    sent = 0;
    sent_in_hold = 0;
    valid = 0;
    eop = 0;
    eob = 0;
    data = '0;
  end

  task automatic push(input logic word_eob, input logic word_eop, input logic [127:0] word);
    words.push_back({word_eob, word_eop, word});
  endtask

  task automatic flush();
    words.delete();
  endtask

  function automatic bit idle();
    return words.size() == 0;
  endfunction

  function automatic int pending();
    return words.size();
  endfunction

  // SEND
  always @(posedge clk) begin
    bit send;

    // The word already on the link when ready fell counts as one of the four.
    if (ready === 1'b1) begin
      low_run = 0;
      hold = 0;
    end else if (valid === 1'b1) begin
      low_run++;
      sent_in_hold++;
    end

    send = words.size() > 0 && !hold;
    if (send && !break_rule && ready !== 1'b1 && low_run >= 4)
      send = 0;
    if (send && gap_percent > 0 && (ready === 1'b1 || gaps_in_hold) && $urandom_range(99) < gap_percent)
      send = 0;

    if (send) begin
      {eob, eop, data} <= words.pop_front();
      valid <= 1'b1;
      sent++;
    end else begin
      // Idle words carry junk so that a receiver which looks past valid is caught.
      valid <= 1'b0;
      eop <= 1'($urandom);
      eob <= 1'($urandom);
      data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule

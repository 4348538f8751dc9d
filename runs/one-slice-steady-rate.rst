One-beat messages on one slice: the steady rate
===============================================

The bench's one-slice case in ``test=rates`` sends 160 one-beat messages on the 64 entries of
slice 2, unaligned (offset ``(n mod 1000) x 128 + 5``) and then aligned, with ``sem_ready``,
``awready`` and ``wready`` high and write responses 2 cycles late. It prints the spacing of the
last 32 packet ends that the sender sent (``FIGURE short_message_cycles_one_slice`` and
``_aligned``): 8.48 and 2.42 cycles on dc8282c. This record measures the steady rates of the same
case.

Run
---

A scratch copy of the bench on commit 9b54616, built directly with Verilator (no ``--assert``),
with the one-slice case lengthened to 600 messages and the cycle of every semaphore taken
recorded. The RTL and the rest of the bench are unchanged. The changes to ``tb/rpe_tb.sv``::

  --- a/tb/rpe_tb.sv
  +++ b/tb/rpe_tb.sv
  @@ -216,6 +216,7 @@
     end
   
     // SEMAPHORE SINK
  +  longint probe_sem_cycles[$];
     int     sem_ready_percent = 100;
     longint sem_low_until = 0;
     bit     sem_waiting = 0;
  @@ -231,6 +232,7 @@
           sem_waiting = 1;
         end
         if (sem_valid && sem_ready) begin
  +        probe_sem_cycles.push_back(cycle);
           semaphore_taken(sem_address, sem_status);
           sem_waiting = 0;
         end
  @@ -3236,7 +3238,7 @@
     // message n + 256, which waited for the semaphore of message n.
     localparam int SHORT_MESSAGES = 3000;
     localparam int SHORT_SKIP = 500;
  -  localparam int ONE_SLICE_MESSAGES = 160;
  +  localparam int ONE_SLICE_MESSAGES = 600;
     localparam int ONE_SLICE_SKIP = 128;
     localparam real SHORT_MIN_RATE = 0.71;
   
  @@ -3365,6 +3367,16 @@
       end
     endtask
   
  +  function automatic void probe_report();
  +    $display("PROBE semaphores %0d, spacing from the 100th to the 500th %0.3f cycles",
  +             probe_sem_cycles.size(), real'(probe_sem_cycles[500] - probe_sem_cycles[100]) / 400.0);
  +    for (int i = 0; i < 600; i += 100) begin
  +      $display("PROBE messages %0d to %0d: send spacing %0.3f, semaphore spacing %0.3f", i, i + 99,
  +               real'(end_cycles[i + 99] - end_cycles[i]) / 99.0,
  +               real'(probe_sem_cycles[i + 99] - probe_sem_cycles[i]) / 99.0);
  +    end
  +  endfunction
  +
     task automatic test_short_rate();
       logic [15:0] h;
       real         rate;
  @@ -3393,10 +3405,14 @@
       end
   
       // one slice, unaligned and aligned, measured once every entry is in use
  +    probe_sem_cycles.delete();
       one_beat_run(h, ONE_SLICE_MESSAGES, 2, 5);
  +    probe_report();
       cycles = end_spacing(ONE_SLICE_SKIP, ONE_SLICE_MESSAGES - 1);
       $display("FIGURE short_message_cycles_one_slice %0.2f", cycles);
  +    probe_sem_cycles.delete();
       one_beat_run(h, ONE_SLICE_MESSAGES, 2, 0);
  +    probe_report();
       cycles = end_spacing(ONE_SLICE_SKIP, ONE_SLICE_MESSAGES - 1);
       $display("FIGURE short_message_cycles_one_slice_aligned %0.2f", cycles);
       ideal_conditions();

Commands, from a checkout of 9b54616 with the change applied::

  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rpe_tb -j 8 \
    --build-jobs 8 --Mdir obj -o bench models/*.sv rtl/*.sv tb/cells/*.sv tb/*.sv
  obj/bench +test=rates +seed=11 +period_ns=0.909

Result
------

The run ends with ``BENCH PASS``. Its lines for the one-slice case::

  PROBE semaphores 600, spacing from the 100th to the 500th 8.500 cycles
  PROBE messages 0 to 99: send spacing 3.697, semaphore spacing 8.778
  PROBE messages 100 to 199: send spacing 8.495, semaphore spacing 8.495
  PROBE messages 200 to 299: send spacing 8.495, semaphore spacing 8.495
  PROBE messages 300 to 399: send spacing 8.495, semaphore spacing 8.495
  PROBE messages 400 to 499: send spacing 8.495, semaphore spacing 8.495
  PROBE messages 500 to 599: send spacing 8.495, semaphore spacing 8.192
  FIGURE short_message_cycles_one_slice 8.50
  PROBE semaphores 600, spacing from the 100th to the 500th 3.000 cycles
  PROBE messages 0 to 99: send spacing 1.808, semaphore spacing 3.000
  PROBE messages 100 to 199: send spacing 2.535, semaphore spacing 3.000
  PROBE messages 200 to 299: send spacing 3.000, semaphore spacing 3.000
  PROBE messages 300 to 399: send spacing 3.000, semaphore spacing 3.000
  PROBE messages 400 to 499: send spacing 3.000, semaphore spacing 3.000
  PROBE messages 500 to 599: send spacing 3.000, semaphore spacing 3.000
  FIGURE short_message_cycles_one_slice_aligned 2.96

From the 100th to the 500th semaphore a slice completes one unaligned message every 8.50 cycles
and one aligned message every 3.00 cycles. Sends and semaphores agree once every entry is in use.

In the aligned case the first messages are sent faster than they complete, so the entries fill
until about the 200th message. The bench's 160-message run therefore ends before the rate
settles, and its 2.42 is the spacing while entries are still free. The unaligned case settles by
the 100th message, and its 8.48 is close to the steady 8.50.

The aligned rate is the rate at which a slice presents done events. In ``rpe_slice_tracker.sv``
the done registers load only while ``done_held`` is low, and ``done_held`` falls with the
registered acknowledge ``done_ack_q``. An event presented in cycle t is acknowledged in t + 1 at
the earliest, since the top drives ``done_ack`` at least one cycle after ``done_valid`` rises. The
next event loads in t + 2 and is presented in t + 3, so one slice presents at most one done event
every 3 cycles.

A first version of this probe, with the write-response delay and the slice as arguments, gave
the same 8.50 and 3.00 on slice 0, and 8.75 and 3.00 on slices 0 and 2 with write responses
3 cycles late. Slices 1 and 3 and other latencies were not run.

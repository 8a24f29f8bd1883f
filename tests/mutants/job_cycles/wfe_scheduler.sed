s/^\(      if (status_busy & ~(&\)job_cycles)) begin/\1(job_cycles | 32'h0040_0000))) begin/

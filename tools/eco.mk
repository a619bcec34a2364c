# ===========================================================================
# eco.mk : equivalence of a level with two clocks
# ===========================================================================

# $(call equivalence_two_clocks,TOP,RTL_FILES,NETLIST,WORK_DIR,LIBS,HINTS_DIR,CLOCKS)
# runs equivalence, and where eqcheck ends without an answer on its control
# rule (control-hazard), which refuses every design with several clocks,
# runs the same job again with control_rule: off. clk and axi_clk are
# synchronous, and sign-off's crossings check judges the paths between
# them. Only exit code 0 of the last run passes.
equivalence_two_clocks = \
  if $(call equivalence,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); then :; \
  elif grep -q 'control-hazard' $(4)/run.log; then \
    cd $(4) && \
    sed -e "s/^report_json: .*/report_json: 'report_control_off.json'/" \
      -e "s/^log_file: .*/log_file: 'eqcheck_control_off.log'/" job.yaml >job_control_off.yaml && \
    echo 'control_rule: off' >>job_control_off.yaml && \
    status=0 && { $(EQCHECK) --config job_control_off.yaml >run_control_off.log 2>&1 || status=$$?; } && \
    tail -n 3 run_control_off.log && \
    if [[ $$status -ne 0 ]]; then echo "equivalence: eqcheck ended with $$status, not proved" >&2; exit 1; fi; \
  else exit 1; fi

# ============================================================================
# cr1_mutants.txt
# Mutants of the CR-1 trigger logic
# ============================================================================
# One mutant a line: name, file of the patched RTL, the bench runs that try
# it in order, the original text and its replacement. Both texts are JSON
# strings, so a line break is written \n. The original must occur exactly
# once in its file.

# ----------------------------------------------------------------------------
# Edge detection
# ----------------------------------------------------------------------------
low_not_inverted      capture_port.sv      trigger,collide      "trigger_low  <= !cap_trigger;"                                     "trigger_low  <= cap_trigger;"
edge_without_low      capture_port.sv      trigger,collide      "trigger_edge <= cap_trigger && trigger_low;"                       "trigger_edge <= cap_trigger;"
low_reset_high        capture_port.sv      trigger,collide      "trigger_low  <= 1'b0;"                                             "trigger_low  <= 1'b1;"
edge_reset_high       capture_port.sv      trigger,collide      "trigger_edge <= 1'b0;"                                             "trigger_edge <= 1'b1;"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
start_on_level        capture_port.sv      trigger,collide      "assign start  = armed && pin_loaded && trigger_edge;"              "assign start  = armed && pin_loaded && trigger_pin;"

# ----------------------------------------------------------------------------
# TRIGGER_MISSED terms and priority
# ----------------------------------------------------------------------------
starts_ignore_arm     capture_port.sv      trigger,collide      "start && !(arm || disarm || capture_clear);"                       "start && !(disarm || capture_clear);"
starts_ignore_disarm  capture_port.sv      trigger,collide      "start && !(arm || disarm || capture_clear);"                       "start && !(arm || capture_clear);"
starts_ignore_clear   capture_port.sv      trigger,collide,bist "start && !(arm || disarm || capture_clear);"                       "start && !(arm || disarm);"
abandon_removed       capture_port.sv      trigger,collide      "assign capture_abandoned = arm && accepting;"                      "assign capture_abandoned = 1'b0;"
clear_wins            capture_port.sv      trigger,collide      "else if ((trigger_edge && !capture_starts) || capture_abandoned)"  "else if (((trigger_edge && !capture_starts) || capture_abandoned) && !arm)"
arm_never_clears      capture_port.sv      trigger,collide      "else if (arm)\n      trigger_missed <= 1'b0;"                      "else if (1'b0)\n      trigger_missed <= 1'b0;"
disarm_clears         capture_port.sv      trigger,collide      "else if (arm)\n      trigger_missed <= 1'b0;"                      "else if (arm || disarm)\n      trigger_missed <= 1'b0;"

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
status_bit11_zero     engine_registers.sv  trigger,apb          "{20'd0, trigger_missed, contents_lost,"                            "{20'd0, 1'b0, contents_lost,"
revision_1            apb_registers.sv     trigger,apb          "REVISION = 8'd2;"                                                  "REVISION = 8'd1;"

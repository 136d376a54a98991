# Model choices where the interface specification is open

# Pipeline edges counted from the edge that samples a word at the lane
# input (edge 0), as in the trigger latency table of the plan. The lane
# transition that judges the word's events is at edge 6 and the receive
# register above the lane at edge 8.
WORD_EVENT_EDGE = 5        # hit, error and alignment-lost events registered
LANE_OUTPUT_EDGE = 7       # evt_flags, evt_hits and the record leave the lane
GLOBAL_INPUT_EDGE = 9      # global sequencer input, after deskew
CAPTURE_WRITE_EDGE = 7     # capture entry of the word written to the ring

# evt_hits and the record of a word leave the lane in the same cycle as the
# lane flags of the transition that judged that word's events, so a global
# arc on a hit source and one on a lane flag see the word at the same edge.

# Global sequencer side, in edges after the global transition edge, as the
# interface gives them (section "Global sequencer")
GLOBAL_FLAG_TO_LANE_EVENT = 2   # glb_flags in the lane event register
GLOBAL_STOP_TO_LANE = 2         # glb_capture_stop registered in the lane

# Cross-lane compare: records enter the compare queues at the edge after the
# global input edge, the set is judged in that cycle, and the match or
# mismatch pulse is registered at that edge, so the global transition one
# edge later sees it.
XLANE_JUDGE_AFTER_INPUT = 1

# Arming: CONTROL written at edge w, the lane's registered arm (glb_arm
# through its pin register) first reads high at w + 2. The global arm edge is
# w + 1, as specified. The first transition is two edges after the arm edge.
LANE_ARM_AFTER_WRITE = 2
GLOBAL_ARM_AFTER_WRITE = 1
FIRST_TRANSITION_AFTER_ARM = 2

# Rules followed by the model (no number to set):
#
# Pattern slots. The pattern and SLOT_CFG addresses of slots at or above
# PATTERN_SLOTS are unmapped (SLVERR, reads 0). PATTERN_SLOTS is read from the
# RTL package, so the model and the cases follow it.
#
# Line coding. A coding change clears the 8b/10b comma proposal, as realign
# does. The block whose header is the fourth valid one in a row is the first
# block delivered after lock.
#
# Capture. An arc's capture stop is registered at the transition edge, so
# the word whose events that transition judged is the stop entry. A stop
# request while a stop is already counting down is ignored. LANE_STATUS.last
# and CAP_TS follow every entry written and hold when capture stops.
#
# Global sequencer. A held pulse is consumed at the edge at which its arc is
# taken. A pulse registered at that same edge is a new pulse and is kept.
# Match and mismatch events are not held. STATUS.triggered stays set after
# the global sequencer is disarmed, until the next arm edge.
#
# Cross-lane compare. A set that matches and a record that times out in the
# same cycle give a match and a mismatch pulse together. The queues clear at
# the global arm edge and at a write to XLANE_CTRL.

# PLACE AND ROUTE
# The router runs OpenROAD scripts as they are. Its thread count follows THREADS (4 unless
# given), so that runs side by side on the shared machine keep to their share.
LAYPNR ?= laypnr
PNR_THREADS ?= $(or $(THREADS),4)
PNR := $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

# The router's tree builder trades skew for slack unless its own -max_skew bounds it. The
# tree script passes these words on to clock_tree_synthesis as they stand.
CTS_ARGS ?= -max_skew 30

# The top's tree script hands its trunk nets to this hook, which keeps them on M6 and M7 with
# a command of the router's own
CLOCK_TRUNK_HOOK ?= tools/clock_trunk.tcl

# Pictures come from OpenROAD, which reads the DEF that the router writes
OPENROAD ?= openroad
PICTURE := QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit

# The router's write_timing_model gave the placed bank clock-to-output arcs of up to 1.4 ns
# where its own timing reads 0.38 ns, so OpenROAD writes the bank's Liberty from the DEF
TIMING_MODEL := $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit

# The router's extraction read the top's long spine wires up to 33 ps faster than sign-off's,
# so OpenROAD extracts the routed top for its timing ECO, from the DEF
EXTRACT := $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit

# The router's log line for each hold repair, which the hold-buffer count checks against, and
# its lines for the buffers that its other repairs insert and remove
HOLD_LOG_PATTERN := Inserted ([0-9]+) hold buffers
REPAIR_INSERTED_LOG_PATTERN := Inserted ([0-9]+) buffers
REPAIR_REMOVED_LOG_PATTERN := Removed ([0-9]+) buffers

# release 2.1 checks: the four-state simulator ends each failed assertion or $error with a line that starts so
FOUR_STATE_ERROR = ^ERROR:

# the 2.1 tree: the builder's skew settings, with its leaves aimed at a slew of 150 ps
R21_CTS_ARGS = -max_skew 0.25 -latency_as_skew -max_slew 0.15

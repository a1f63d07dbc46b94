# release 2.1 checks: the four-state simulator ends each failed assertion or $error with a line that starts so
FOUR_STATE_ERROR = ^ERROR:

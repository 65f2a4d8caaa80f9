"""Fails the hand-off check "slack", because one sign-off figure
(hold_slack_shift_TT_ns) is dropped from a copy of report.json.

Usage: handoff_signoff_figure.py REPORT_IN REPORT_OUT
"""
import json
import sys

report = json.load(open(sys.argv[1]))
del report["figures"]["hold_slack_shift_TT_ns"]
json.dump(report, open(sys.argv[2], "w"))

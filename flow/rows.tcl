# ---------------------------------------------------------------------------
# rows.tcl  Rows cut around macros and keep-out
# ---------------------------------------------------------------------------

# A row piece shorter than the TopMetal1 pitch could miss every strap of
# one net, and its rails would float, so short pieces are removed.
cut_rows -row_min_width 60

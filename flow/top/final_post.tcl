# ============================================================================
# final_post.tcl
# Final report ended before the images
# ============================================================================

# The clock tree viewer stops with signal 11 while the stock step saves its
# pictures of this top. The report and every result file are written by
# then, so the step ends here, and the pictures come from picture.py.
utl::info FLW 80 "final report written; the stock images are left out"
exit 0

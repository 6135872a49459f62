+test=axi_first_beat
+test=run_race
+test=resync_ended
+test=status_gap

+test=irq_started +seed=5
+test=back_to_back +seed=10
+test=started_resets +seed=3

# Release 1.4 negative bench runs

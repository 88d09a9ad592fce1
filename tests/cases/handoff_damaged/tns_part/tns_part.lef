LEF stand-in for the damaged hand-off set

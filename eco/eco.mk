# KIT-UPDATE ECO

# KIT UPDATE

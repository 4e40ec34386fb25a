# Hand-off views: laypnr writes a timing model's clock-to-output arcs without
# the constraints' derates, and model_derates.py scales them in.
HANDOFF_MODEL_FIX = $(PYTHON) $(TOOLS_DIR)/model_derates.py

# laypnr puts a line with its name and version at the top of every LEF and
# Liberty file that it writes. The hand-off views are kept in the repository,
# which names no tool outside tools/, so their writer runs without it
# (EDA_NO_STAMP). The line never changes between builds.
HANDOFF_TOOL_ENV := EDA_NO_STAMP=1

"""Shared by the bad inputs of the port-timing check: a folder of links to the views, less the one to edit."""
from pathlib import Path


def link_views(source: Path, target: Path, edited: str) -> None:
    """Link every view of source into target except the file named edited, which the caller writes."""
    target.mkdir(parents=True, exist_ok=True)
    for view in sorted(source.iterdir()):
        copy = target / view.name
        if copy.is_symlink() or copy.exists():
            copy.unlink()
        if view.name != edited:
            copy.symlink_to(view.resolve())
